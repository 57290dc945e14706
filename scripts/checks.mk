# Checks of spd that the sign-off command does not make

CHECKS_DIR ?= $(BUILD)/checks
FINAL_DIR  ?= $(BUILD)/final
PYTHON_EXE ?= python3
OPENROAD   ?= openroad

.PHONY: power power-estimate power-selftest cell-count four-state four-state-selftest check-top-metal check-top-metal-selftest \
        scan-shift scan-shift-selftest ir-drop

# Idle, one-lane and clock-gating figures from the workload, idle and one-lane runs, on the routed block
# The core period is the speed grade's, which the sign-off targets set in SPD_CORE_PERIOD; by default the
# 150 MHz grade's, which the constraints also take when it is unset.
SPD_CORE_PERIOD ?= 6.66
BENCH_DIR ?= tb
POWER_COMMAND = $(PYTHON) scripts/power.py --simulator "$(SIM_RUN)" --netlist-options="$(SIM_NETLIST_OPTIONS)" \
    --openroad $(OPENROAD) --sdc $(SDC_FUNC) --period-ns $(SPD_CORE_PERIOD) --file-list $(FILE_LIST) --bench-dir $(BENCH_DIR)

power:
	$(POWER_COMMAND) --out $(CHECKS_DIR)/power --routed-def $(FINAL_DIR)/$(TOP).def

# Figures from the legalized placement before routing, an estimate that never passes
power-estimate:
	$(POWER_COMMAND) --out $(CHECKS_DIR)/power_estimate --placed-estimate $(STAGE_DETAIL_PLACE)/$(TOP).def

# The power check must refuse a build without a routed layout, and a layout that no extraction was made from
POWER_BAD := $(CHECKS_DIR)/power_selftest
power-selftest:
	@mkdir -p $(POWER_BAD)
	@echo "power-selftest: build without a routed layout"
	@if $(POWER_COMMAND) --out $(POWER_BAD)/no_def --routed-def $(POWER_BAD)/missing/$(TOP).def \
	    > $(POWER_BAD)/no_def.log 2>&1; then \
	    cat $(POWER_BAD)/no_def.log; echo "power-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "FAIL routed layout .* is missing" $(POWER_BAD)/no_def.log \
	    || { cat $(POWER_BAD)/no_def.log; echo "power-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(POWER_BAD)/no_def.log
	@echo "power-selftest: layout without extracted parasitics"
	@if $(POWER_COMMAND) --out $(POWER_BAD)/no_spef --routed-def tests/cases/floorplan_pins_swapped.def \
	    > $(POWER_BAD)/no_spef.log 2>&1; then \
	    cat $(POWER_BAD)/no_spef.log; echo "power-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "FAIL no parasitics .* were extracted from" $(POWER_BAD)/no_spef.log \
	    || { cat $(POWER_BAD)/no_spef.log; echo "power-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(POWER_BAD)/no_spef.log
	@echo "power-selftest: refused as expected"

# Placed standard cells of the routed block by kind and by unit
cell-count:
	$(PYTHON) scripts/cell_count.py $(FINAL_DIR)/$(TOP).def --out $(CHECKS_DIR)/cell_count.txt

# No control output unknown after both resets, from power-up
four-state:
	SIM_RUN="$(SIM_RUN)" bash scripts/four_state.sh $(CHECKS_DIR)/four_state $(FILE_LIST)

# The reset check must refuse a copy of the RTL whose cfg_ack flop has lost its reset
FOUR_STATE_BAD := $(CHECKS_DIR)/four_state_selftest
four-state-selftest:
	@echo "four-state-selftest: RTL copy without the reset of cfg_ack"
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)/rtl
	@cp $(RTL_FILES) $(FOUR_STATE_BAD)/rtl/
	@sed -i "/cfg_ack <= 1'b0;/d" $(FOUR_STATE_BAD)/rtl/spd_cfg_port.sv
	@! cmp -s rtl/spd_cfg_port.sv $(FOUR_STATE_BAD)/rtl/spd_cfg_port.sv \
	    || { echo "four-state-selftest: the reset line was not found"; exit 1; }
	@sed "s|^rtl/|$(FOUR_STATE_BAD)/rtl/|" $(FILE_LIST) > $(FOUR_STATE_BAD)/files.f
	@if SIM_RUN="$(SIM_RUN)" bash scripts/four_state.sh $(FOUR_STATE_BAD)/run $(FOUR_STATE_BAD)/files.f \
	    > $(FOUR_STATE_BAD)/selftest.log 2>&1; then \
	    cat $(FOUR_STATE_BAD)/selftest.log; echo "four-state-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "unknown: .*cfg_ack x" $(FOUR_STATE_BAD)/selftest.log \
	    || { cat $(FOUR_STATE_BAD)/selftest.log; echo "four-state-selftest: failed for another reason"; exit 1; }
	@grep -m 1 "unknown:" $(FOUR_STATE_BAD)/selftest.log
	@echo "four-state-selftest: refused as expected"

# No shape on TopMetal2 in the block GDS
check-top-metal:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FINAL_DIR)/$(TOP).gds

# The layer check must refuse the SRAM's GDS with a TopMetal2 square added
TOP_METAL_BAD := $(CHECKS_DIR)/top_metal_selftest
check-top-metal-selftest:
	@echo "check-top-metal-selftest: SRAM layout with a TopMetal2 square"
	@mkdir -p $(TOP_METAL_BAD)
	@$(PYTHON_EXE) tests/top_metal/add_shape.py $(PDK_REF)/sg13g2_sram/gds/$(SRAM).gds $(TOP_METAL_BAD)/sram_top_metal2.gds
	@if $(PYTHON_EXE) scripts/check_gds_layers.py $(TOP_METAL_BAD)/sram_top_metal2.gds > $(TOP_METAL_BAD)/selftest.log 2>&1; then \
	    cat $(TOP_METAL_BAD)/selftest.log; echo "check-top-metal-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "TopMetal2: 1 shapes" $(TOP_METAL_BAD)/selftest.log \
	    || { cat $(TOP_METAL_BAD)/selftest.log; echo "check-top-metal-selftest: failed for another reason"; exit 1; }
	@grep "TopMetal2: 1 shapes" $(TOP_METAL_BAD)/selftest.log
	@echo "check-top-metal-selftest: refused as expected"

# A pattern through each of the eight chains, on the final netlist or, until it exists, the stitched one
SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/$(TOP).v) $(PLACE_NETLIST))
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --reference $(PLACE_NETLIST) \
	    --out $(CHECKS_DIR)/scan_shift --simulator "$(SIM_RUN)" --netlist-options="$(SIM_NETLIST_OPTIONS)"

# The shift check must refuse a netlist with two links of chain 3 swapped
SCAN_BAD := $(CHECKS_DIR)/scan_shift_selftest
scan-shift-selftest:
	@echo "scan-shift-selftest: $(SCAN_NETLIST) with two links of chain 3 swapped"
	@mkdir -p $(SCAN_BAD)
	@$(PYTHON) tests/scan_shift/swap_links.py $(SCAN_NETLIST) $(SCAN_BAD)/$(TOP)_swapped.v
	@if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_BAD)/$(TOP)_swapped.v --reference $(PLACE_NETLIST) \
	    --out $(SCAN_BAD)/run --simulator "$(SIM_RUN)" --netlist-options="$(SIM_NETLIST_OPTIONS)" \
	    > $(SCAN_BAD)/selftest.log 2>&1; then \
	    cat $(SCAN_BAD)/selftest.log; echo "scan-shift-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "chain 3: length .* FAIL" $(SCAN_BAD)/selftest.log \
	    || { cat $(SCAN_BAD)/selftest.log; echo "scan-shift-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(SCAN_BAD)/selftest.log
	@echo "scan-shift-selftest: refused as expected"

# Static IR drop of the routed block at the workload's power, fed from the chip's TopMetal2 grid
ir-drop:
	IR_DEF=$(FINAL_DIR)/$(TOP).def IR_VCD=$(CHECKS_DIR)/power/workload.vcd IR_SDC=$(SDC_FUNC) \
	IR_LIMITS=signoff/$(TOP).limits.toml \
	IR_OUT=$(CHECKS_DIR)/ir_drop timeout 3600 $(OPENROAD) -exit -no_init scripts/ir_drop.tcl

# Insertion delay, skew, tree size, memory clock offsets and clock-pin slew of the routed layout at both corners
# CLOCK_SLEW_LIMIT (ns) tightens every Liberty slew limit, to see the check refuse a tree.
CLOCK_DIR          ?= $(CHECKS_DIR)/clock
CLOCK_DEF          ?= $(FINAL_DIR)/$(TOP).def
CLOCK_SIGNOFF_RUNS ?= $(SIGNOFF_OUT)
CLOCK_SLEW_LIMIT   ?=
CLOCK_THREADS      ?= 2
.PHONY: clock-report
clock-report:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/report.txt $(CLOCK_DIR)/slow_1p08V_125C.txt $(CLOCK_DIR)/fast_1p32V_m40C.txt
	@failed=0; \
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$(SDC_FUNC) CLOCK_OUT=$(CLOCK_DIR) \
	    CLOCK_SIGNOFF_RUNS=$(CLOCK_SIGNOFF_RUNS) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_THREADS=$(CLOCK_THREADS) \
	    timeout 1800 $(OPENROAD) -exit -no_init scripts/clock_report.tcl || failed=1; \
	done; \
	for table in $(CLOCK_DIR)/slow_1p08V_125C.txt $(CLOCK_DIR)/fast_1p32V_m40C.txt; do \
	    if [ -f $$table ]; then cat $$table; echo; fi; \
	done > $(CLOCK_DIR)/report.txt; \
	echo "clock-report: wrote $(CLOCK_DIR)/report.txt"; \
	test $$failed -eq 0 || { echo "clock-report: FAIL"; exit 1; }
