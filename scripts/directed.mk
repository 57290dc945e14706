# Directed tests of requests that meet

DIRECTED_DIR     ?= $(BUILD)/checks/directed
DIRECTED_CASES   ?= tests/cases/directed
DIRECTED_JOBS    ?= 4
DIRECTED_PERIODS ?= 6.66,7.52

DIRECTED = $(PYTHON) scripts/directed.py --simulator "$(SIM_RUN)" --cache-option=$(SIM_CACHE_OPTION) \
           --file-list $(FILE_LIST) --lanes $(LANES) --periods $(DIRECTED_PERIODS) --jobs $(DIRECTED_JOBS)

.PHONY: directed directed-selftest

# Writes of one to STATUS and writes to DROPPED in each cycle around the hardware event, and ABORT or a rise
# of mbist_en in each cycle around a lane's frame take and coherence pass start, on the RTL at the periods of
# both grades
directed:
	$(DIRECTED) --out $(DIRECTED_DIR)/run

# Run a copy with one fault of release 1.6 restored, which must fail with that fault's own message:
# $(call directed_fault,NAME,PATCH,GROUPS,MESSAGE)
define directed_fault
	@echo "directed-selftest: $(1), $(notdir $(2))"
	@mkdir -p $(DIRECTED_DIR)/selftest
	@$(DIRECTED) --patch $(2) --groups $(3) --expect "$(4)" --out $(DIRECTED_DIR)/selftest/$(1) \
	    > $(DIRECTED_DIR)/selftest/$(1).log 2>&1 \
	    || { cat $(DIRECTED_DIR)/selftest/$(1).log; echo "directed-selftest: the $(1) copy was not refused"; exit 1; }
	@grep -q "patched copy: FAILED the tests as expected" $(DIRECTED_DIR)/selftest/$(1).log \
	    || { cat $(DIRECTED_DIR)/selftest/$(1).log; echo "directed-selftest: no verdict for the $(1) copy"; exit 1; }
	@grep -m 3 -F "$(4)" $(DIRECTED_DIR)/selftest/$(1).log || { cat $(DIRECTED_DIR)/selftest/$(1).log; \
	    echo "directed-selftest: the $(1) copy failed for another reason"; exit 1; }
	@grep "FAILED the tests as expected" $(DIRECTED_DIR)/selftest/$(1).log
endef

# The register file's read word loaded at the access edge loses an event set there, and the lane's engine
# gate opened under an abort fires the engine clock assertion
directed-selftest:
	$(call directed_fault,regfile,$(DIRECTED_CASES)/regfile_read_at_access.patch,meet,(an event was lost))
	$(call directed_fault,lane,$(DIRECTED_CASES)/lane_start_without_abort.patch,stop,engine_clock_follows_work)
	@echo "directed-selftest: both faults refused as expected"
