# Clock gate watch: bench runs and the power-only mutants, with the watch bound in the simulator

GATE_WATCH_DIR     ?= $(BUILD)/checks/gate_watch
GATE_WATCH_JOBS    ?= $(THREADS)
GATE_WATCH_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(SYNTH_NETLIST))
GATE_WATCH_FILES   := tb/spd_gate_watch.sv tb/spd_gate_watch_bind.sv
GATE_WATCH_DESIGN  ?= $(or $(DESIGN),design.json)
GATE_WATCH_COMMAND  = $(PYTHON) scripts/gate_watch.py --simulator "$(SIM_RUN)" --jobs $(GATE_WATCH_JOBS) \
                      --design $(GATE_WATCH_DESIGN) --idle-gates $(GATE_WATCH_IDLE_GATES)
GATE_WATCH_REPLAY   = $(PYTHON) scripts/mutant_replay.py --simulator "$(SIM_RUN)" --file-list $(FILE_LIST) \
                      --design $(GATE_WATCH_DESIGN) --watch $(GATE_WATCH_FILES)

# The one-lane block sets IDLE_GATES, which adds two gates to the input stage and one each to the register
# file, the sequencer, the record arbiter and the BIST unit
GATE_WATCH_IDLE_GATES ?= $(if $(filter 1,$(LANES)),6,0)

# Power-only survivors of the default, --seed 2 and --seed 3 draws, judged in the idle run unless a patch
# names its own runs, and the multiplier's operand load, judged in the workload. The one-lane block adds
# its own idle gates, each held open.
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
    watch $(if $(filter 1,$(LANES)),watch_one_lane))
GATE_WATCH_BUSY_CASES ?= $(MUTANT_CASES)/multiplier_load_stuck_high.patch

.PHONY: gate-watch gate-watch-netlist gate-watch-netlist-selftest gate-watch-replay gate-watch-replay-selftest \
        gate-watch-idle-selftest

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
	@sed '/g_lane\[0\]\.u_zoom\.u_zoom_gate\.u_cell /s/\.GATE([^)]*)/.GATE(1'"'"'b1)/' $(GATE_WATCH_NETLIST) \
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
