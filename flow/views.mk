# Block views for chip integration

# The final layout that the views are made of, by default the base's
VIEW_FINAL ?= $(STAGE_FINAL)
VIEWS_DIR ?= $(SPD_BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_SCRIPT := flow/views.tcl
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift mbist capture
VIEW_SDC_CORNER := slow_1p08V_125C
VIEW_TIMEOUT ?= 1800

VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEW_SDCS)

# Capacitance scale of each corner's parasitics, as sign-off applies it to one nominal extraction
VIEW_CAP_SCALES := slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88

.PHONY: views signoff signoff-grades signoff-clean-133 signoff-133 signoff-150

views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

# Stamp the script, the settings, the constraints, the final stage's stamp and the DEF that the sessions read
$(VIEWS_DIR)/inputs.sha: $(VIEW_SCRIPT) $(FLOW_SETTINGS) $(BACKEND_SETTINGS) $(BACKEND_SDC) $(VIEW_FINAL)/$(TOP).odb spd-stamp-force
	@mkdir -p $(VIEWS_DIR)
	@sha256sum $(VIEW_SCRIPT) $(FLOW_SETTINGS) $(BACKEND_SETTINGS) $(BACKEND_SDC) $(VIEW_FINAL)/inputs.sha $(VIEW_FINAL)/$(TOP).def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run one view session: $(1) view, $(2) output without suffix, $(3) corner, $(4) further variables,
# $(5) folder of the session's work and log, by default $(VIEWS_WORK), $(6) program, by default $(PNR)
define view_session
	@echo "views: $(notdir $(2)) ($(1))"
	@rm -rf $(or $(5),$(VIEWS_WORK))/$(notdir $(2))
	@mkdir -p $(or $(5),$(VIEWS_WORK))
	@start=$$(date +%s); \
	VIEW=$(1) VIEW_CORNER=$(3) VIEW_OUTPUT=$(2) VIEW_WORK=$(or $(5),$(VIEWS_WORK))/$(notdir $(2)) STAGE_INPUT=$(VIEW_FINAL)/$(TOP) $(4) \
	timeout $(VIEW_TIMEOUT) $(or $(6),$(PNR)) -exit $(VIEW_SCRIPT) > $(or $(5),$(VIEWS_WORK))/$(notdir $(2)).log 2>&1 \
	|| { tail -20 $(or $(5),$(VIEWS_WORK))/$(notdir $(2)).log; \
	     echo "views: $(notdir $(2)) failed, see $(or $(5),$(VIEWS_WORK))/$(notdir $(2)).log"; exit 1; }; \
	echo "views: $(notdir $(2)) done in $$(( $$(date +%s) - $$start )) s"
endef

# Abstract and routed netlist
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEWS_DIR)/inputs.sha
	@rm -f $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v
	$(call view_session,abstract,$(VIEWS_DIR)/$(TOP),$(VIEW_SDC_CORNER))

# Parasitics of every corner from one extraction, in OpenROAD, whose extractor sign-off uses
$(VIEW_SPEFS) &: $(VIEWS_DIR)/inputs.sha
	@rm -f $(VIEW_SPEFS)
	$(call view_session,parasitics,$(VIEWS_DIR)/$(TOP)_parasitics,$(VIEW_SDC_CORNER),VIEW_CAP_SCALES="$(VIEW_CAP_SCALES)",,$(PNR_PY))

# Timing model of each mode and corner, one session each, which also times the ports flat for comparison
define view_model
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEWS_DIR)/inputs.sha $(VIEWS_DIR)/$(TOP)_$(2).spef
	@rm -f $$@
	$$(call view_session,model,$(VIEWS_DIR)/$(TOP)_$(1)_$(2),$(2),VIEW_MODE=$(1) VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Constraints of each mode as the timer holds them, on the slow corner's parasitics
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/inputs.sha $(VIEWS_DIR)/$(TOP)_$(VIEW_SDC_CORNER).spef
	@rm -f $@
	$(call view_session,constraints,$(basename $@),$(VIEW_SDC_CORNER),VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$(VIEW_SDC_CORNER).spef VIEW_SDC=constraints/spd_$*.sdc)

$(VIEWS_DIR)/$(TOP).gds: $(VIEW_FINAL)/$(TOP).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Whole block from a clean build, then the sign-off command and the project's own checks
# Each step's result is collected, so that one failure does not hide the others. The layout is built for the
# 150 MHz grade; each grade's sign-off judges that one layout with its own configuration, and the own checks
# that read the constraints (power, drop, clock tree) run with the grade's core period in SPD_CORE_PERIOD.
# make signoff                both blocks side by side, each from a clean build at both grades
# make signoff-grades         the block of BLOCK from a clean build at both grades
# make signoff-clean-133      the block from a clean build, then its 133 MHz grade, signoff/$(BLOCK).toml
# make signoff-133            the 133 MHz grade on the layout in the build folder, built if missing
# make signoff-150            the 150 MHz grade, signoff/$(BLOCK)_150.toml, on the same layout
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := power power-selftest cell-count four-state four-state-selftest scan-shift scan-shift-selftest \
    check-top-metal check-top-metal-selftest ir-drop clock-report clock-report-selftest check-floorplan \
    check-floorplan-selftest \
    mutant-replay mutant-replay-selftest spare-resets spare-resets-selftest gate-checks gate-checks-selftest
GRADE_150_CHECKS := $(BUILD)/checks_150
SIGNOFF_BLOCKS := spd spd_one_lane
SIGNOFF_BUILD_ROOT ?= build

# $(1) clean first (1) or not, $(2) configuration, $(3) core period in ns, $(4) folder of the own checks
define signoff_recipe
	@case "$(firstword -$(MAKEFLAGS))" in *n*) echo "signoff: no dry run, since the sign-off command would run"; exit 1;; esac; \
	passed=""; failed=""; verdict="not run"; \
	step() { name=$$1; shift; echo "signoff: $$name"; \
	    if "$$@"; then passed="$$passed $$name"; echo "signoff: $$name passed"; \
	    else failed="$$failed $$name"; echo "signoff: $$name FAILED"; fi; }; \
	$(if $(filter 1,$(1)),step clean $(MAKE) --no-print-directory clean;) \
	step gds-views $(MAKE) --no-print-directory gds views; \
	if [ -n "$$failed" ]; then \
	    echo "signoff: the layout or its views failed, so sign-off and the checks were not run"; \
	    failed="$$failed sign-off $(SIGNOFF_CHECKS)"; \
	else \
	    step sign-off $(SIGNOFF) run $(2) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(basename $(notdir $(2))); \
	    verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	        $(SIGNOFF_OUT)/$(basename $(notdir $(2)))/report.json 2>/dev/null || echo "unknown, no report"); \
	    for check in $(SIGNOFF_CHECKS); do \
	        step $$check env SPD_CORE_PERIOD=$(3) $(MAKE) --no-print-directory $$check CHECKS_DIR=$(4); \
	    done; \
	fi; \
	echo "signoff: $(basename $(notdir $(2))): sign-off verdict $$verdict ($(SIGNOFF_OUT)/$(basename $(notdir $(2)))/report.json)"; \
	echo "signoff: $(basename $(notdir $(2))): $$(wc -w <<< "$$passed") passed, $$(wc -w <<< "$$failed") failed$${failed:+ (failed:$$failed)}"; \
	test -z "$$failed"
endef

# Run both blocks at once, one make each at THREADS, each in its own build folder and log. Each make prints a
# verdict line and a count line per grade, which the summary collects at the end.
# A dry run would still run these recipes, since they call make, and with them the sign-off command, so it is refused.
signoff:
	@case "$(firstword -$(MAKEFLAGS))" in *n*) echo "signoff: no dry run, since the sign-off command would run"; exit 1;; esac; \
	mkdir -p $(SIGNOFF_BUILD_ROOT); \
	pids=""; \
	for block in $(SIGNOFF_BLOCKS); do \
	    log=$(SIGNOFF_BUILD_ROOT)/signoff_$$block.log; \
	    echo "signoff: $$block in $(SIGNOFF_BUILD_ROOT)/$$block, log $$log"; \
	    $(MAKE) --no-print-directory BLOCK=$$block BUILD=$(SIGNOFF_BUILD_ROOT)/$$block signoff-grades > $$log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	echo "signoff: summary"; \
	for block in $(SIGNOFF_BLOCKS); do \
	    grep -h -E "^signoff: [a-z_0-9]+: ([0-9]+ passed|sign-off verdict)" $(SIGNOFF_BUILD_ROOT)/signoff_$$block.log \
	        || { echo "signoff: $$block: no result lines, see $(SIGNOFF_BUILD_ROOT)/signoff_$$block.log"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: both blocks passed at both grades"; \
	else echo "signoff: FAILED, see the lines above and each block's log"; fi; \
	exit $$status

signoff-grades:
	@status=0; \
	$(MAKE) --no-print-directory signoff-clean-133 || status=1; \
	$(MAKE) --no-print-directory signoff-150 || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: $(BLOCK): both grades passed"; \
	else echo "signoff: $(BLOCK): FAILED, see the lines of each configuration above"; fi; \
	exit $$status

signoff-clean-133:
	$(call signoff_recipe,1,$(SIGNOFF_CONFIG),7.52,$(CHECKS_DIR))

signoff-133:
	$(call signoff_recipe,0,$(SIGNOFF_CONFIG),7.52,$(CHECKS_DIR))

signoff-150:
	$(call signoff_recipe,0,$(SIGNOFF_CONFIG_150),6.66,$(GRADE_150_CHECKS))

-include flow/handoff.mk
