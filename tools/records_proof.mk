# Record arbiter with and without the record_ready term of its gate enable

RECORDS_PROOF_DIR   ?= $(BUILD)/checks/records_proof
RECORDS_PROOF_PATCH ?= $(MUTANT_CASES)/records_abort/records_ready_term_dropped.patch
RECORDS_PROOF_LIB   := $(firstword $(LIB_SLOW))
RECORDS_PROOF_REF    = $(SYNTH) ref --top spd_records -G LANES=1 -G IDLE_GATES=1 --lib $(RECORDS_PROOF_LIB) \
                       --ignore-assertions

# Compare the one-lane arbiter with a copy of its source, from reset, at its own ports:
# $(call records_compare,RUN_DIR,CANDIDATE_SOURCE)
# The reference holds word cells, which eqcheck takes only as the golden, so the candidate is written
# down to Yosys's gate cells first.
define records_compare
	rm -rf $(1)
	mkdir -p $(1)/in
	$(RECORDS_PROOF_REF) --findings $(1)/in/golden.findings -o $(1)/in/golden.v \
	    rtl/spd_clock_gate.sv rtl/spd_records.sv > $(1)/reference.log 2>&1
	$(RECORDS_PROOF_REF) --findings $(1)/candidate.findings -o $(1)/candidate_words.v \
	    rtl/spd_clock_gate.sv $(2) >> $(1)/reference.log 2>&1
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(RECORDS_PROOF_LIB); read_verilog -icells $(1)/candidate_words.v; \
	    hierarchy -top spd_records; techmap; opt_clean; write_verilog -noattr -noexpr $(1)/in/candidate.v"
	cp $(1)/in/golden.v.boxes $(1)/in/candidate.v.boxes
	sed -e "s|@LIB@|$(RECORDS_PROOF_LIB)|" -e "s|@THREADS@|$(THREADS)|" tools/records_proof.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV) --config job.yaml > eqcheck.log 2>&1 && echo 0 > exit || echo $$? > exit; }
	grep "Verdict" $(1)/eqcheck.log
endef

.PHONY: records-proof records-proof-selftest

# The RTL must match its own copy, and must differ from the copy without the term at record_ready
records-proof:
	$(call records_compare,$(RECORDS_PROOF_DIR)/same,rtl/spd_records.sv)
	@test "$$(cat $(RECORDS_PROOF_DIR)/same/exit)" = 0 \
	    || { echo "records-proof: FAIL the RTL does not match its own copy"; exit 1; }
	mkdir -p $(RECORDS_PROOF_DIR)/dropped_source
	patch --batch --forward --no-backup-if-mismatch -o $$(realpath $(RECORDS_PROOF_DIR))/dropped_source/spd_records.sv \
	    rtl/spd_records.sv < $(RECORDS_PROOF_PATCH)
	$(call records_compare,$(RECORDS_PROOF_DIR)/dropped,$(RECORDS_PROOF_DIR)/dropped_source/spd_records.sv)
	@test "$$(cat $(RECORDS_PROOF_DIR)/dropped/exit)" = 1 \
	    || { echo "records-proof: FAIL no difference found without the record_ready term"; exit 1; }
	@grep -q "Found difference for PO: record_ready" $(RECORDS_PROOF_DIR)/dropped/eqcheck.log \
	    || { echo "records-proof: FAIL the difference is not at record_ready"; exit 1; }
	@grep "Found difference for PO" $(RECORDS_PROOF_DIR)/dropped/eqcheck.log
	@echo "records-proof: the record_ready term changes the arbiter's ports, see $(RECORDS_PROOF_DIR)/dropped/difference.vcd"

# The check must refuse a change that keeps every term, the enable's terms written in another order
RECORDS_PROOF_BAD := $(RECORDS_PROOF_DIR)/selftest
records-proof-selftest:
	@echo "records-proof-selftest: the gate enable's terms reordered"
	@mkdir -p $(RECORDS_PROOF_BAD)
	@sed 's/assign control_enable = holding | (|record_valid) | (|record_ready);/assign control_enable = (|record_ready) | holding | (|record_valid);/' \
	    rtl/spd_records.sv > $(RECORDS_PROOF_BAD)/spd_records.sv
	@! cmp -s rtl/spd_records.sv $(RECORDS_PROOF_BAD)/spd_records.sv \
	    || { echo "records-proof-selftest: the gate enable was not found"; exit 1; }
	@diff -u --label a/rtl/spd_records.sv --label b/rtl/spd_records.sv rtl/spd_records.sv \
	    $(RECORDS_PROOF_BAD)/spd_records.sv > $(RECORDS_PROOF_BAD)/reordered.patch || test $$? = 1
	@if $(MAKE) --no-print-directory records-proof RECORDS_PROOF_DIR=$(RECORDS_PROOF_BAD)/run \
	    RECORDS_PROOF_PATCH=$(RECORDS_PROOF_BAD)/reordered.patch > $(RECORDS_PROOF_BAD)/selftest.log 2>&1; then \
	    cat $(RECORDS_PROOF_BAD)/selftest.log; echo "records-proof-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "records-proof: FAIL no difference found without the record_ready term" $(RECORDS_PROOF_BAD)/selftest.log \
	    || { cat $(RECORDS_PROOF_BAD)/selftest.log; echo "records-proof-selftest: failed for another reason"; exit 1; }
	@grep "Verdict" $(RECORDS_PROOF_BAD)/run/dropped/eqcheck.log
	@echo "records-proof-selftest: refused as expected"
