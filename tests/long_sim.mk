# Long average simulation

# The 4,096-frame average of the design review runs about 33 million cycles, so it stays out of CI.
# The simulator here is Verilator, called directly, with the kit's SRAM model read from the PDK in
# place and behavioural models of the two clock cells written into the build folder.

PDK_ROOT       ?= /opt/pdk
PYTHON         ?= python3
VERILATOR      ?= verilator
LONG_THREADS   ?= 4
LONG_DESIGN    ?= $(or $(DESIGN),design.json)
LONG_LANES     ?= $(or $(LANES),2)
LONG_CASE_DIR  ?= build/model$(if $(filter 1,$(LONG_LANES)),/one_lane_long)
LONG_SIM_DIR   ?= $(or $(BUILD),build/spd)/long_sim
LONG_SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LONG_SRAM      := $(LONG_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(LONG_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
long_design     = $(shell $(PYTHON) -c "import json, sys; value = json.load(open(sys.argv[1]))$(1); \
                  print(value if isinstance(value, str) else ' '.join(value))" $(LONG_DESIGN) 2>/dev/null)
LONG_RTL       := $(call long_design,['files'])
LONG_BENCH     := $(call long_design,['bench']['files'])
LONG_BENCH_TOP := $(call long_design,['bench']['top'])
LONG_DEFINES   := $(shell $(PYTHON) -c "import json, sys; bench = json.load(open(sys.argv[1]))['bench']; \
                  print(' '.join(f'-D{name}={value}' for name, value in bench.get('defines', {}).items()))" \
                  $(LONG_DESIGN) 2>/dev/null)
LONG_CASE      := $(LONG_CASE_DIR)/long_average.cfg.hex $(LONG_CASE_DIR)/long_average.in.hex \
                  $(LONG_CASE_DIR)/long_average.exp.hex

# Monitors of the frame counters and magnitude sums, bound into every lane
LONG_MONITOR   ?= tb/spd_long_monitor.sv tb/spd_long_monitor_bind.sv

# Check that a run printed its monitor lines and that none of them reports a failure
long_monitor_check = grep -q "^long monitor: " $(1) || { echo "long-sim: no monitor figures in $(1)"; exit 1; }; \
                     ! grep "^long monitor: FAIL" $(1)

.PHONY: long-sim long-sim-design long-sim-selftest

# Refuse a design file that names no RTL or no bench
long-sim-design:
	@test -n "$(LONG_RTL)" -a -n "$(LONG_BENCH)" -a -n "$(LONG_BENCH_TOP)" \
	    || { echo "long-sim: $(LONG_DESIGN) is missing or names no RTL files or no bench"; exit 1; }

long-sim: long-sim-design $(LONG_SIM_DIR)/obj/spd_long $(LONG_CASE)
	@echo "running the 4,096-frame average"
	$(LONG_SIM_DIR)/obj/spd_long +test=long +case_dir=$(LONG_CASE_DIR) +period_ns=7.52 \
	  | tee $(LONG_SIM_DIR)/long.log | grep -v "pairs streamed"
	@tail -n 20 $(LONG_SIM_DIR)/long.log | grep -q "^BENCH PASS"
	@$(call long_monitor_check,$(LONG_SIM_DIR)/long.log)

# The monitors must refuse a run that takes no frame, and the idle run passes the bench without one
long-sim-selftest: long-sim-design $(LONG_SIM_DIR)/obj/spd_long
	@echo "long-sim-selftest: the idle run, which takes no frame"
	$(LONG_SIM_DIR)/obj/spd_long +test=idle +period_ns=7.52 > $(LONG_SIM_DIR)/selftest.log
	@tail -n 20 $(LONG_SIM_DIR)/selftest.log | grep -q "^BENCH PASS" \
	    || { cat $(LONG_SIM_DIR)/selftest.log; echo "long-sim-selftest: the idle run failed in the bench"; exit 1; }
	@if ( $(call long_monitor_check,$(LONG_SIM_DIR)/selftest.log) ) > /dev/null; then \
	    grep "^long monitor: " $(LONG_SIM_DIR)/selftest.log; echo "long-sim-selftest: the monitors passed a bad input"; exit 1; fi
	@grep -q "^long monitor: FAIL .* saw no frame taken" $(LONG_SIM_DIR)/selftest.log \
	    || { grep "^long monitor: " $(LONG_SIM_DIR)/selftest.log; echo "long-sim-selftest: failed for another reason"; exit 1; }
	@grep "^long monitor: FAIL" $(LONG_SIM_DIR)/selftest.log
	@echo "long-sim-selftest: refused as expected"

# Write the case from the reference model, about five minutes. The one-lane block keeps its own case
# with the first offset alone, because the bench streams a long case of one step only.
$(LONG_CASE) &: model/gen_cases.py model/spd_model.py
	$(PYTHON) model/gen_cases.py --long --lanes $(LONG_LANES) --out $(LONG_CASE_DIR)

# Write the clock cells' models: a latch-based gate with test enable and a two-input mux
$(LONG_SIM_DIR)/cells.sv:
	mkdir -p $(LONG_SIM_DIR)
	printf '%s\n' \
	  '// Behavioural clock cells, written by tests/long_sim.mk' \
	  'module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = GATE | SCE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' \
	  'module sg13g2_mux2_2 (input logic A0, input logic A1, input logic S, output logic X);' \
	  '  assign X = S ? A1 : A0;' \
	  'endmodule' > $@

# Build the bench
$(LONG_SIM_DIR)/obj/spd_long: $(LONG_SIM_DIR)/cells.sv $(LONG_RTL) $(LONG_BENCH) $(LONG_MONITOR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL $(LONG_DEFINES) -O3 -j $(LONG_THREADS) --top-module $(LONG_BENCH_TOP) --Mdir $(LONG_SIM_DIR)/obj -o spd_long \
	  $(LONG_SIM_DIR)/cells.sv $(LONG_SRAM) $(LONG_RTL) $(LONG_BENCH) $(LONG_MONITOR)
