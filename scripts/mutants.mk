# Replay of the power-only mutants against the RTL's assertions

MUTANT_CASES      ?= tests/cases/mutants
MUTANT_REPLAY_DIR ?= $(BUILD)/checks/mutant_replay
MUTANT_DESIGN     ?= $(or $(DESIGN),design.json)

.PHONY: mutant-replay mutant-replay-selftest

# Each patch in tests/cases/mutants must fire its assertion in the simulator, and the unpatched RTL must pass
mutant-replay:
	$(PYTHON) scripts/mutant_replay.py --cases $(MUTANT_CASES) --out $(MUTANT_REPLAY_DIR) \
	    --simulator "$(SIM_RUN)" --file-list $(FILE_LIST) --design $(MUTANT_DESIGN)

# The replay must refuse a patch that holds the BIST bus gate open, which no assertion watches
MUTANT_BAD := $(MUTANT_REPLAY_DIR)_selftest
mutant-replay-selftest:
	@echo "mutant-replay-selftest: the BIST bus gate held open"
	@mkdir -p $(MUTANT_BAD)
	@if $(PYTHON) scripts/mutant_replay.py --cases $(MUTANT_CASES)/unseen --out $(MUTANT_BAD)/run \
	    --simulator "$(SIM_RUN)" --file-list $(FILE_LIST) --design $(MUTANT_DESIGN) > $(MUTANT_BAD)/selftest.log 2>&1; then \
	    cat $(MUTANT_BAD)/selftest.log; echo "mutant-replay-selftest: the replay passed a bad input"; exit 1; fi
	@grep -q "mbist_bus_gate_open.patch +test=idle: FAIL the patched copy passed" $(MUTANT_BAD)/selftest.log \
	    || { cat $(MUTANT_BAD)/selftest.log; echo "mutant-replay-selftest: failed for another reason"; exit 1; }
	@grep "FAIL the patched copy passed" $(MUTANT_BAD)/selftest.log
	@echo "mutant-replay-selftest: refused as expected"

-include scripts/gate_watch.mk
