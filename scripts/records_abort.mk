# Abort in the record hand-over of the one-lane block, judged by the record hand-over watch

RECORDS_ABORT_DIR   ?= $(BUILD)/checks/records_abort
RECORDS_ABORT_PATCH ?= $(MUTANT_CASES)/records_abort/records_ready_term_dropped.patch
RECORDS_ABORT        = $(PYTHON) scripts/records_abort.py --simulator "$(SIM_RUN)" --file-list $(FILE_LIST)

.PHONY: records-abort records-abort-selftest

# The RTL must pass the watch with the abort in the hand-over, and the copy without the gate's record_ready
# term must fail it and change the ports
records-abort:
	@test "$(LANES)" = 1 || { echo "records-abort: only the one-lane block gates the record arbiter"; exit 1; }
	$(RECORDS_ABORT) --patch $(RECORDS_ABORT_PATCH) --out $(RECORDS_ABORT_DIR)/run

# The check must refuse the arbiter's gate held open, which changes no value that the watch sees
RECORDS_ABORT_BAD := $(RECORDS_ABORT_DIR)/selftest
records-abort-selftest:
	@test "$(LANES)" = 1 || { echo "records-abort-selftest: only the one-lane block gates the record arbiter"; exit 1; }
	@echo "records-abort-selftest: the record arbiter's gate held open"
	@mkdir -p $(RECORDS_ABORT_BAD)
	@if $(RECORDS_ABORT) --patch $(MUTANT_CASES)/watch_one_lane/records_control_gate_open.patch \
	    --out $(RECORDS_ABORT_BAD)/run > $(RECORDS_ABORT_BAD)/selftest.log 2>&1; then \
	    cat $(RECORDS_ABORT_BAD)/selftest.log; echo "records-abort-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "patched copy: FAIL the patched copy passed the watch" $(RECORDS_ABORT_BAD)/selftest.log \
	    || { cat $(RECORDS_ABORT_BAD)/selftest.log; echo "records-abort-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(RECORDS_ABORT_BAD)/selftest.log
	@echo "records-abort-selftest: refused as expected"
