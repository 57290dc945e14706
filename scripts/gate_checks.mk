# Clock gating checks of the lane engine's unit and multiplier stage gates, every mode at both corners, on
# the routed layout with a sign-off run's extraction of it (SPD_CORE_PERIOD gives the grade)
GATE_CHECK_RUN  ?= $(SIGNOFF_OUT)/$(BLOCK)$(if $(filter 7.52,$(SPD_CORE_PERIOD)),,_150)
GATE_CHECK_DIR  ?= $(CHECKS_DIR)/gate_checks
GATE_CHECK_DEF  ?= $(FINAL_DIR)/$(TOP).def

.PHONY: gate-checks
gate-checks:
	@mkdir -p $(GATE_CHECK_DIR)
	@failed=0; pids=""; \
	for mode in func mbist shift capture; do \
	    for corner in slow fast; do \
	        case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	        GATE_CHECK_MODE=$$mode GATE_CHECK_CORNER=$$corner GATE_CHECK_DEF=$(GATE_CHECK_DEF) \
	        GATE_CHECK_SPEF=$(GATE_CHECK_RUN)/parasitics/$$spef.spef GATE_CHECK_OUT=$(GATE_CHECK_DIR)/$${mode}_$$corner.txt \
	        timeout 1800 $(OPENROAD) -exit -no_init scripts/gate_checks.tcl > $(GATE_CHECK_DIR)/$${mode}_$$corner.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(GATE_CHECK_DIR)/*.log | grep -h "gate-checks:" ; \
	sort -k4 -n $(GATE_CHECK_DIR)/*_slow.txt 2>/dev/null | head -n 5; \
	sort -k4 -n $(GATE_CHECK_DIR)/*_fast.txt 2>/dev/null | head -n 5; \
	test $$failed -eq 0 || { echo "gate-checks: FAIL"; exit 1; }; \
	echo "gate-checks: PASS"

# The check must refuse the same layout timed at a 3 ns period, where the gates' enables arrive late
GATE_CHECK_BAD := $(GATE_CHECK_DIR)_selftest
.PHONY: gate-checks-selftest
gate-checks-selftest:
	@echo "gate-checks-selftest: the layout timed at 3 ns"
	@mkdir -p $(GATE_CHECK_BAD)
	@if GATE_CHECK_MODE=func GATE_CHECK_CORNER=slow GATE_CHECK_DEF=$(GATE_CHECK_DEF) SPD_CORE_PERIOD=3.0 \
	    GATE_CHECK_SPEF=$(GATE_CHECK_RUN)/parasitics/slow_1p08V_125C.spef GATE_CHECK_OUT=$(GATE_CHECK_BAD)/func_slow.txt \
	    timeout 1800 $(OPENROAD) -exit -no_init scripts/gate_checks.tcl > $(GATE_CHECK_BAD)/selftest.log 2>&1; then \
	    cat $(GATE_CHECK_BAD)/selftest.log; echo "gate-checks-selftest: the check passed a bad input"; exit 1; fi
	@grep -q -E "^func +slow +max +-[0-9.]+ " $(GATE_CHECK_BAD)/selftest.log \
	    || { tail -n 20 $(GATE_CHECK_BAD)/selftest.log; echo "gate-checks-selftest: failed for another reason"; exit 1; }
	@grep -E "^func +slow +max +-" $(GATE_CHECK_BAD)/selftest.log | head -n 3
	@echo "gate-checks-selftest: refused as expected"
