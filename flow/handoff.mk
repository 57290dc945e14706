# Hand-off of the block to the chip

HANDOFF_DIR ?= $(SPD_BUILD)/handoff
HANDOFF_CHECKS ?= $(SPD_BUILD)/handoff_checks
# The hand-off is of the 150 MHz grade, the period the layout is built for and the constraints give by default
HANDOFF_REPORT ?= $(SIGNOFF_OUT)/$(BLOCK)_150/report.json
HANDOFF_POWER ?= $(GRADE_150_CHECKS)/power
HANDOFF_TOLERANCE_PCT := 2

HANDOFF_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_SLACKS := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECKS)/slack_$(case).txt)
HANDOFF_MODEL_CHECKS := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECKS)/model_$(case).txt)

.PHONY: handoff handoff-selftest

# Slack of each mode and corner on the delivered parasitics, timed flat as sign-off times it
# Time the sessions in OpenROAD, the timer of sign-off. On a hold path the router's timer takes an output
# delay's reference pin at its late clock arrival, less reconvergence pessimism, where sign-off takes the early
# one, so it read the outputs about 0.14 ns lower at the slow corner.
slack_inputs = VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef VIEW_SDC=constraints/spd_$(1).sdc

define handoff_slack
$(HANDOFF_CHECKS)/slack_$(1)_$(2).txt: $(VIEWS_DIR)/inputs.sha $(VIEWS_DIR)/$(TOP)_$(2).spef flow/handoff.mk
	@rm -f $$@
	$$(call view_session,slack,$(HANDOFF_CHECKS)/slack_$(1)_$(2),$(2),$(call slack_inputs,$(1),$(2)),$(HANDOFF_CHECKS),$(PNR_PY))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_slack,$(mode),$(corner)))))

# Each timing model read back under a top of its own, with the chip's derates and loads
model_check_inputs = VIEW_MODEL=$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v \
    VIEW_CHIP_SDC=$(VIEWS_WORK)/$(TOP)_$(1)_$(2)/chip.sdc

define handoff_model_check
$(HANDOFF_CHECKS)/model_$(1)_$(2).txt: $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib $(VIEWS_DIR)/$(TOP).v
	@rm -f $$@
	$$(call view_session,model_check,$(HANDOFF_CHECKS)/model_$(1)_$(2),$(2),$(call model_check_inputs,$(1),$(2)),$(HANDOFF_CHECKS))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_model_check,$(mode),$(corner)))))

# Run the collection and its checks: $(1) output folder, $(2) sign-off report
define handoff_collect
	$(PYTHON) scripts/handoff.py --top $(TOP) --out $(1) --report $(2) --final $(VIEW_FINAL) --views $(VIEWS_DIR) \
	    --view-work $(VIEWS_WORK) --checks $(HANDOFF_CHECKS) --power $(HANDOFF_POWER) \
	    --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)" --tolerance-pct $(HANDOFF_TOLERANCE_PCT)
endef

# Without BLOCK on the command line, make handoff and handoff-selftest deliver both blocks, one after the other
ifeq ($(origin BLOCK),command line)
handoff: $(VIEW_FILES) $(HANDOFF_SLACKS) $(HANDOFF_MODEL_CHECKS)
	$(call handoff_collect,$(HANDOFF_DIR),$(HANDOFF_REPORT))
else
handoff handoff-selftest:
	@status=0; \
	for block in $(SIGNOFF_BLOCKS); do \
	    echo "$@: $$block"; \
	    $(MAKE) --no-print-directory BLOCK=$$block $@ || status=1; \
	done; \
	exit $$status
endif

# The collection must refuse a sign-off report whose DEF is not the final one, and one whose slack lies
# outside the tolerance of the delivered parasitics' slack
HANDOFF_BAD := $(HANDOFF_CHECKS)/selftest
ifeq ($(origin BLOCK),command line)
handoff-selftest: $(VIEW_FILES) $(HANDOFF_SLACKS) $(HANDOFF_MODEL_CHECKS)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@echo "handoff-selftest: sign-off report with another DEF hash"
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["inputs"][sys.argv[2]] = "0" * 64; json.dump(report, open(sys.argv[3], "w"))' \
	    $(HANDOFF_REPORT) $(VIEW_FINAL)/$(TOP).def $(HANDOFF_BAD)/report_def.json
	@if $(call handoff_collect,$(HANDOFF_BAD)/def,$(HANDOFF_BAD)/report_def.json) > $(HANDOFF_BAD)/def.log 2>&1; then \
	    cat $(HANDOFF_BAD)/def.log; echo "handoff-selftest: the collection passed a bad input"; exit 1; fi
	@grep -q "FAIL layout: .*$(TOP).def differs from the one sign-off judged" $(HANDOFF_BAD)/def.log \
	    || { cat $(HANDOFF_BAD)/def.log; echo "handoff-selftest: failed for another reason"; exit 1; }
	@grep "FAIL layout" $(HANDOFF_BAD)/def.log
	@echo "handoff-selftest: sign-off report with the func setup slack at slow_1p08V_125C 0.2 ns better"
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["setup_slack_func_slow_1p08V_125C_ns"] += 0.2; json.dump(report, open(sys.argv[2], "w"))' \
	    $(HANDOFF_REPORT) $(HANDOFF_BAD)/report_slack.json
	@if $(call handoff_collect,$(HANDOFF_BAD)/slack,$(HANDOFF_BAD)/report_slack.json) > $(HANDOFF_BAD)/slack.log 2>&1; then \
	    cat $(HANDOFF_BAD)/slack.log; echo "handoff-selftest: the collection passed a bad input"; exit 1; fi
	@grep -q "FAIL slack: setup func slow_1p08V_125C" $(HANDOFF_BAD)/slack.log \
	    || { cat $(HANDOFF_BAD)/slack.log; echo "handoff-selftest: failed for another reason"; exit 1; }
	@grep "FAIL slack" $(HANDOFF_BAD)/slack.log
	@echo "handoff-selftest: sign-off report of the 133 MHz grade's period against the 150 MHz grade's power runs"
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["period_ns"] = 7.52; json.dump(report, open(sys.argv[2], "w"))' \
	    $(HANDOFF_REPORT) $(HANDOFF_BAD)/report_period.json
	@if $(call handoff_collect,$(HANDOFF_BAD)/period,$(HANDOFF_BAD)/report_period.json) > $(HANDOFF_BAD)/period.log 2>&1; then \
	    cat $(HANDOFF_BAD)/period.log; echo "handoff-selftest: the collection passed a bad input"; exit 1; fi
	@grep -q "FAIL power: .* ran at 6.66 ns, the sign-off report at 7.52 ns" $(HANDOFF_BAD)/period.log \
	    || { cat $(HANDOFF_BAD)/period.log; echo "handoff-selftest: failed for another reason"; exit 1; }
	@grep "FAIL power" $(HANDOFF_BAD)/period.log
	@echo "handoff-selftest: refused as expected"
endif
