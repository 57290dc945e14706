# Clock gate watch: bench runs and the power-only mutants, with the watch bound in the simulator

GATE_WATCH_DIR     ?= $(BUILD)/checks/gate_watch
GATE_WATCH_JOBS    ?= $(THREADS)
GATE_WATCH_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(SYNTH_NETLIST))
GATE_WATCH_FILES   := tb/spd_gate_watch.sv tb/spd_gate_watch_bind.sv tb/spd_records_watch.sv tb/spd_records_watch_bind.sv
GATE_WATCH_DESIGN  ?= $(or $(DESIGN),design.json)
GATE_WATCH_SIM     ?= $(SIM_RUN)
GATE_WATCH_COMMAND  = $(PYTHON) scripts/gate_watch.py --simulator "$(GATE_WATCH_SIM)" --jobs $(GATE_WATCH_JOBS) \
                      --design $(GATE_WATCH_DESIGN) --idle-gates $(GATE_WATCH_IDLE_GATES) \
                      --unit-gates $(GATE_WATCH_UNIT_GATES)
GATE_WATCH_REPLAY   = $(PYTHON) scripts/mutant_replay.py --simulator "$(SIM_RUN)" --file-list $(FILE_LIST) \
                      --design $(GATE_WATCH_DESIGN) --watch $(GATE_WATCH_FILES)

# The one-lane block sets IDLE_GATES, which adds two gates to the input stage and one each to the register
# file, the sequencer, the record arbiter and the BIST unit
GATE_WATCH_IDLE_GATES ?= $(if $(filter 1,$(LANES)),6,0)

# Each lane gates its transform, accumulate unit and coherence test below the engine gate
GATE_WATCH_UNIT_GATES ?= $(if $(filter 1,$(LANES)),3,6)

# Power-only survivors of the default, --seed 2 and --seed 3 draws, judged in the idle run unless a patch
# names its own runs, and the multiplier's operand load, judged in the workload. The gates below the engine
# gate follow, each held open and, for the units, each without its busy or its start term, all judged in the
# workload. The one-lane block adds its own idle gates, each held open.
GATE_WATCH_CASES ?= $(addprefix $(MUTANT_CASES)/, \
    lane_test_start_stuck_high.patch \
    zoom_sum_valid_stuck_high.patch \
    zoom_sum_valid_inverted.patch \
    lane_gate_work_stuck_high.patch \
    zoom_gate_enable_stuck_high.patch \
    gate_reset_term_inverted.patch \
    dropped_enable_inverted.patch \
    lane_take_inverted.patch \
    lane_work_inverted.patch \
    lane_test_busy_inverted.patch \
    fft_gate_pin_stuck_high.patch \
    accum_gate_pin_stuck_high.patch \
    test_gate_pin_stuck_high.patch \
    fft_gate_busy_dropped.patch \
    fft_gate_start_dropped.patch \
    accum_gate_busy_dropped.patch \
    accum_gate_start_dropped.patch \
    test_gate_busy_dropped.patch \
    test_gate_start_dropped.patch \
    watch $(if $(filter 1,$(LANES)),watch_one_lane))
GATE_WATCH_BUSY_CASES ?= $(MUTANT_CASES)/multiplier_load_stuck_high.patch

.PHONY: gate-watch gate-watch-netlist gate-watch-netlist-selftest gate-watch-replay gate-watch-replay-selftest \
        gate-watch-idle-selftest gate-watch-unit-selftest gate-watch-product-selftest

# Every bench run on the RTL: no gate clocked in a quiet window, none closed in reset
gate-watch:
	$(GATE_WATCH_COMMAND) --out $(GATE_WATCH_DIR)/rtl --file-list $(FILE_LIST)

# The same on a netlist, each gate cell judged against both reset ports
gate-watch-netlist:
	$(GATE_WATCH_COMMAND) --out $(GATE_WATCH_DIR)/netlist --netlist $(GATE_WATCH_NETLIST) \
	    --netlist-options="$(SIM_NETLIST_OPTIONS)"

# Each power-only survivor's patch must fail the watch with the RTL's assertions left out
gate-watch-replay:
	$(GATE_WATCH_REPLAY) --cases $(GATE_WATCH_CASES) --out $(GATE_WATCH_DIR)/replay
	$(GATE_WATCH_REPLAY) --cases $(GATE_WATCH_BUSY_CASES) --out $(GATE_WATCH_DIR)/replay_busy \
	    --watch-runs +test=workload

# The watch replay must refuse a comb delay bit read inverted, a change of function that no watch rule covers
GATE_WATCH_BAD := $(GATE_WATCH_DIR)/replay_selftest
gate-watch-replay-selftest:
	@echo "gate-watch-replay-selftest: a comb delay bit read inverted"
	@mkdir -p $(GATE_WATCH_BAD)
	@if $(GATE_WATCH_REPLAY) --cases $(MUTANT_CASES)/unwatched --out $(GATE_WATCH_BAD)/run \
	    > $(GATE_WATCH_BAD)/selftest.log 2>&1; then \
	    cat $(GATE_WATCH_BAD)/selftest.log; echo "gate-watch-replay-selftest: the replay passed a bad input"; exit 1; fi
	@grep -q "comb_delay_bit_inverted.patch +test=idle: FAIL the patched copy passed" $(GATE_WATCH_BAD)/selftest.log \
	    || { cat $(GATE_WATCH_BAD)/selftest.log; echo "gate-watch-replay-selftest: failed for another reason"; exit 1; }
	@grep "FAIL the patched copy passed" $(GATE_WATCH_BAD)/selftest.log
	@echo "gate-watch-replay-selftest: refused as expected"

# The netlist watch must refuse a copy of the netlist with lane 0's zoom gate cell tied open at its GATE pin
GATE_WATCH_NETLIST_BAD := $(GATE_WATCH_DIR)/netlist_selftest
gate-watch-netlist-selftest:
	@echo "gate-watch-netlist-selftest: $(GATE_WATCH_NETLIST) with lane 0's zoom gate tied open"
	@mkdir -p $(GATE_WATCH_NETLIST_BAD)
	@sed '/g_lane\[0\]\.u_zoom\.u_zoom_gate\.u_cell /,/;/s/\.GATE([^)]*)/.GATE(1'"'"'b1)/' $(GATE_WATCH_NETLIST) \
	    > $(GATE_WATCH_NETLIST_BAD)/$(TOP)_gate_open.v
	@! cmp -s $(GATE_WATCH_NETLIST) $(GATE_WATCH_NETLIST_BAD)/$(TOP)_gate_open.v \
	    || { echo "gate-watch-netlist-selftest: the gate cell was not found"; exit 1; }
	@if $(GATE_WATCH_COMMAND) --out $(GATE_WATCH_NETLIST_BAD)/run --netlist $(GATE_WATCH_NETLIST_BAD)/$(TOP)_gate_open.v \
	    --netlist-options="$(SIM_NETLIST_OPTIONS)" --runs +test=idle > $(GATE_WATCH_NETLIST_BAD)/selftest.log 2>&1; then \
	    cat $(GATE_WATCH_NETLIST_BAD)/selftest.log; echo "gate-watch-netlist-selftest: the watch passed a bad input"; exit 1; fi
	@grep -q "+test=idle: FAIL .*u_zoom_gate.u_cell.u_gate_watch passed a clock edge" $(GATE_WATCH_NETLIST_BAD)/selftest.log \
	    || { cat $(GATE_WATCH_NETLIST_BAD)/selftest.log; echo "gate-watch-netlist-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(GATE_WATCH_NETLIST_BAD)/selftest.log
	@echo "gate-watch-netlist-selftest: refused as expected"

# The watch must refuse a one-lane top built without its idle gates
GATE_WATCH_IDLE_BAD := $(GATE_WATCH_DIR)/idle_selftest
gate-watch-idle-selftest:
	@test "$(GATE_WATCH_IDLE_GATES)" != 0 \
	    || { echo "gate-watch-idle-selftest: $(TOP) has no idle gates to take out"; exit 1; }
	@echo "gate-watch-idle-selftest: $(TOP) with IDLE_GATES set to 0"
	@mkdir -p $(GATE_WATCH_IDLE_BAD)
	@sed 's/parameter bit IDLE_GATES = .*/parameter bit IDLE_GATES = 1'"'"'b0/' rtl/$(TOP).sv \
	    > $(GATE_WATCH_IDLE_BAD)/$(TOP).sv
	@! cmp -s rtl/$(TOP).sv $(GATE_WATCH_IDLE_BAD)/$(TOP).sv \
	    || { echo "gate-watch-idle-selftest: the IDLE_GATES parameter was not found"; exit 1; }
	@sed 's|^rtl/$(TOP)\.sv$$|$(GATE_WATCH_IDLE_BAD)/$(TOP).sv|' $(FILE_LIST) > $(GATE_WATCH_IDLE_BAD)/files.f
	@if $(GATE_WATCH_COMMAND) --out $(GATE_WATCH_IDLE_BAD)/run --file-list $(GATE_WATCH_IDLE_BAD)/files.f \
	    --runs +test=idle > $(GATE_WATCH_IDLE_BAD)/selftest.log 2>&1; then \
	    cat $(GATE_WATCH_IDLE_BAD)/selftest.log; echo "gate-watch-idle-selftest: the watch passed a bad input"; exit 1; fi
	@grep -q "+test=idle: FAIL the watch found 0 idle gates of $(GATE_WATCH_IDLE_GATES)" \
	    $(GATE_WATCH_IDLE_BAD)/selftest.log \
	    || { cat $(GATE_WATCH_IDLE_BAD)/selftest.log; echo "gate-watch-idle-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(GATE_WATCH_IDLE_BAD)/selftest.log
	@echo "gate-watch-idle-selftest: refused as expected"

# The watch must refuse the transform's gate held open with the RTL's assertions left out. The workload
# holds no quiet window, so only the unit rule can see it.
GATE_WATCH_UNIT_BAD := $(GATE_WATCH_DIR)/unit_selftest
gate-watch-unit-selftest: GATE_WATCH_SIM = $(SIM_RUN) --no-assert
gate-watch-unit-selftest:
	@echo "gate-watch-unit-selftest: the transform's gate enable stuck at 1, RTL assertions left out"
	@mkdir -p $(GATE_WATCH_UNIT_BAD)
	@patch --batch --silent -o $$(realpath $(GATE_WATCH_UNIT_BAD))/spd_lane.sv rtl/spd_lane.sv \
	    $(MUTANT_CASES)/fft_gate_pin_stuck_high.patch \
	    || { echo "gate-watch-unit-selftest: the patch does not apply"; exit 1; }
	@sed 's|^rtl/spd_lane\.sv$$|$(GATE_WATCH_UNIT_BAD)/spd_lane.sv|' $(FILE_LIST) > $(GATE_WATCH_UNIT_BAD)/files.f
	@! cmp -s $(FILE_LIST) $(GATE_WATCH_UNIT_BAD)/files.f \
	    || { echo "gate-watch-unit-selftest: rtl/spd_lane.sv was not found in $(FILE_LIST)"; exit 1; }
	@if $(GATE_WATCH_COMMAND) --out $(GATE_WATCH_UNIT_BAD)/run --file-list $(GATE_WATCH_UNIT_BAD)/files.f \
	    --runs +test=workload > $(GATE_WATCH_UNIT_BAD)/selftest.log 2>&1; then \
	    cat $(GATE_WATCH_UNIT_BAD)/selftest.log; echo "gate-watch-unit-selftest: the watch passed a bad input"; exit 1; fi
	@grep -q "+test=workload: FAIL .*u_fft_watch passed a unit clock edge with no work" \
	    $(GATE_WATCH_UNIT_BAD)/selftest.log \
	    || { cat $(GATE_WATCH_UNIT_BAD)/selftest.log; echo "gate-watch-unit-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(GATE_WATCH_UNIT_BAD)/selftest.log
	@echo "gate-watch-unit-selftest: refused as expected"

# The watch must refuse the transform's product register loaded in every slot, with the RTL's assertions
# left out. No gate changes, so only the product rule can see it.
GATE_WATCH_PRODUCT_BAD := $(GATE_WATCH_DIR)/product_selftest
gate-watch-product-selftest: GATE_WATCH_SIM = $(SIM_RUN) --no-assert
gate-watch-product-selftest:
	@echo "gate-watch-product-selftest: the transform's product_im loaded in every slot, RTL assertions left out"
	@mkdir -p $(GATE_WATCH_PRODUCT_BAD)
	@patch --batch --silent -o $$(realpath $(GATE_WATCH_PRODUCT_BAD))/spd_fft.sv rtl/spd_fft.sv \
	    $(MUTANT_CASES)/watch/transform_product_load_stuck_high.patch \
	    || { echo "gate-watch-product-selftest: the patch does not apply"; exit 1; }
	@sed 's|^rtl/spd_fft\.sv$$|$(GATE_WATCH_PRODUCT_BAD)/spd_fft.sv|' $(FILE_LIST) > $(GATE_WATCH_PRODUCT_BAD)/files.f
	@! cmp -s $(FILE_LIST) $(GATE_WATCH_PRODUCT_BAD)/files.f \
	    || { echo "gate-watch-product-selftest: rtl/spd_fft.sv was not found in $(FILE_LIST)"; exit 1; }
	@if $(GATE_WATCH_COMMAND) --out $(GATE_WATCH_PRODUCT_BAD)/run --file-list $(GATE_WATCH_PRODUCT_BAD)/files.f \
	    --runs +test=one_lane > $(GATE_WATCH_PRODUCT_BAD)/selftest.log 2>&1; then \
	    cat $(GATE_WATCH_PRODUCT_BAD)/selftest.log; echo "gate-watch-product-selftest: the watch passed a bad input"; exit 1; fi
	@grep -q "+test=one_lane: FAIL .*u_transform_watch product register changed outside slots 2 and 3" \
	    $(GATE_WATCH_PRODUCT_BAD)/selftest.log \
	    || { cat $(GATE_WATCH_PRODUCT_BAD)/selftest.log; echo "gate-watch-product-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(GATE_WATCH_PRODUCT_BAD)/selftest.log
	@echo "gate-watch-product-selftest: refused as expected"
