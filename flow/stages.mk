# Layout stages of the block

TOP ?= spd
SPD_BUILD ?= build/$(TOP)
SPD_NETLIST ?= $(SPD_BUILD)/synth/$(TOP).v
SPD_SDC ?= constraints/spd_func.sdc
STAGE_TIMEOUT ?= 3600
FLOW_CHECKS := flow/checks.tcl
SPD_SDC_FILES := $(SPD_SDC) $(dir $(SPD_SDC))spd_common.sdc

# Settings: the shared file, then the block's own where it has one, whose values win
BLOCK_SETTINGS ?=
FLOW_SETTINGS := flow/settings.tcl $(BLOCK_SETTINGS)

# The floorplan and the placement regions source the scripts of the block's memory arrangement
FLOW_ARRANGEMENT := $(lastword $(shell sed -n 's/^set macro_arrangement \([a-z_]*\)[[:space:]]*$$/\1/p' $(FLOW_SETTINGS) 2>/dev/null))
FLOORPLAN_SCRIPTS := $(if $(FLOW_ARRANGEMENT),flow/floorplan_$(FLOW_ARRANGEMENT).tcl)
REGION_SCRIPTS := $(if $(FLOW_ARRANGEMENT),flow/regions_$(FLOW_ARRANGEMENT).tcl)

STAGE_FLOORPLAN := $(SPD_BUILD)/01_floorplan
STAGE_SCAN_SWAP := $(SPD_BUILD)/02_scan_swap
STAGE_PDN := $(SPD_BUILD)/03_pdn
STAGE_GLOBAL_PLACE := $(SPD_BUILD)/04_global_place
STAGE_SCAN_STITCH := $(SPD_BUILD)/05_scan_stitch
STAGE_DETAIL_PLACE := $(SPD_BUILD)/06_detail_place

# Netlist of the CI flow's last stage, for the equivalence check
PLACE_NETLIST := $(STAGE_SCAN_STITCH)/$(TOP).v

IMAGE_PLACED := doc/images/$(TOP)_placed.png
IMAGE_DENSITY := doc/images/$(TOP)_density.png

.PHONY: floorplan place detail_place picture check-floorplan check-floorplan-selftest spd-stamp-force

floorplan: $(STAGE_PDN)/$(TOP).odb
place: $(STAGE_SCAN_STITCH)/$(TOP).odb
$(PLACE_NETLIST): $(STAGE_SCAN_STITCH)/$(TOP).odb
detail_place: $(STAGE_DETAIL_PLACE)/$(TOP).odb
picture: $(IMAGE_PLACED) $(IMAGE_DENSITY)

spd-stamp-force:

# Run one stage from the checkpoint of the stage before: $(1) stage folder, $(2) script, $(3) other inputs,
# $(4) previous stage folder or empty. The stamp holds the checksums of the script, the settings, the other
# inputs and the previous stamp, and is rewritten only when they change, so a touched file reruns nothing.
define spd_stage
$(1)/inputs.sha: $(2) $(FLOW_SETTINGS) $(3) $(if $(4),$(4)/$(TOP).odb) spd-stamp-force
	@mkdir -p $(1)
	@sha256sum $(2) $(FLOW_SETTINGS) $(3) $(if $(4),$(4)/inputs.sha) > $(1)/inputs.sha.new
	@if cmp -s $(1)/inputs.sha.new $(1)/inputs.sha; then rm $(1)/inputs.sha.new; \
	else mv $(1)/inputs.sha.new $(1)/inputs.sha; fi

$(1)/$(TOP).odb: $(1)/inputs.sha
	@echo "layout: $(notdir $(1))"
	@rm -f $(1)/$(TOP).odb $(1)/$(TOP).def
	@start=$$$$(date +%s); \
	SPD_NETLIST=$(SPD_NETLIST) SPD_SDC=$(SPD_SDC) STAGE_INPUT=$(4)/$(TOP) STAGE_OUTPUT=$(1)/$(TOP) \
	timeout $(STAGE_TIMEOUT) $(PNR) -exit $(2) > $(1)/$(TOP).log 2>&1 \
	|| { tail -20 $(1)/$(TOP).log; echo "layout: $(notdir $(1)) failed, see $(1)/$(TOP).log"; exit 1; }; \
	echo "layout: $(notdir $(1)) done in $$$$(( $$$$(date +%s) - $$$$start )) s"
endef

$(eval $(call spd_stage,$(STAGE_FLOORPLAN),flow/floorplan.tcl,$(FLOORPLAN_SCRIPTS) $(SPD_NETLIST) flow/hub_pin_order.txt,))
$(eval $(call spd_stage,$(STAGE_SCAN_SWAP),flow/scan_swap.tcl,,$(STAGE_FLOORPLAN)))
$(eval $(call spd_stage,$(STAGE_PDN),flow/pdn.tcl,,$(STAGE_SCAN_SWAP)))
$(eval $(call spd_stage,$(STAGE_GLOBAL_PLACE),flow/global_place.tcl,$(REGION_SCRIPTS) $(SPD_SDC_FILES) $(FLOW_CHECKS),$(STAGE_PDN)))
$(eval $(call spd_stage,$(STAGE_SCAN_STITCH),flow/scan_stitch.tcl,$(SPD_SDC_FILES) $(FLOW_CHECKS),$(STAGE_GLOBAL_PLACE)))
$(eval $(call spd_stage,$(STAGE_DETAIL_PLACE),flow/detail_place.tcl,$(SPD_SDC_FILES) $(FLOW_CHECKS) flow/spares.tcl,$(STAGE_SCAN_STITCH)))

# Pictures of the legalized placement, drawn from its DEF
$(IMAGE_PLACED) $(IMAGE_DENSITY) &: $(STAGE_DETAIL_PLACE)/$(TOP).odb flow/picture.tcl
	@mkdir -p $(dir $(IMAGE_PLACED))
	STAGE_INPUT=$(STAGE_DETAIL_PLACE)/$(TOP) PICTURE_PLACED=$(abspath $(IMAGE_PLACED)) \
	PICTURE_DENSITY=$(abspath $(IMAGE_DENSITY)) QT_QPA_PLATFORM=offscreen \
	timeout 600 $(PNR_PY) -exit -no_init flow/picture.tcl > $(STAGE_DETAIL_PLACE)/picture.log 2>&1 \
	|| { tail -20 $(STAGE_DETAIL_PLACE)/picture.log; exit 1; }
	@for image in $(IMAGE_PLACED) $(IMAGE_DENSITY); do \
	    size=$$(stat -c %s $$image); echo "picture: $$image $$size bytes"; \
	    test $$size -gt 0 -a $$size -lt 307200 || { echo "picture: $$image is not between 0 and 300 KB"; exit 1; }; \
	done

# Floorplan and scan targets against the floorplan and the stitched placement
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --top $(TOP) --limits signoff/$(TOP).limits.toml
CHECK_FLOORPLAN_LOG := $(SPD_BUILD)/check_floorplan_selftest.log

check-floorplan: $(STAGE_PDN)/$(TOP).odb $(STAGE_SCAN_STITCH)/$(TOP).odb
	$(CHECK_FLOORPLAN) $(addprefix --settings ,$(FLOW_SETTINGS)) \
	    --floorplan $(STAGE_PDN)/$(TOP).def --placed $(STAGE_SCAN_STITCH)/$(TOP).def

# The check must refuse a south edge with two pins swapped, and settings that break the outline's rule: for the
# two-lane block its locked case and a core one site wider than the frozen outline, for a block without a frozen
# outline a copy of its own stitched placement with two pins swapped and a core off the 1.6:1 aspect. The edit
# goes into the last settings file, where the block's own values stand.
ifeq ($(TOP),spd)
FLOORPLAN_SWAPPED := tests/cases/floorplan_pins_swapped.def
FLOORPLAN_BAD_SETTINGS := $(SPD_BUILD)/settings_wide.tcl
FLOORPLAN_BAD_EDIT := s/^set core_width 2177.76$$/set core_width 2178.24/
FLOORPLAN_BAD_CASE := the core one site wider than the frozen outline
FLOORPLAN_BAD_MISS := settings: MISS: core 2178.24
else
FLOORPLAN_SWAPPED := $(SPD_BUILD)/check_floorplan_pins_swapped.def
FLOORPLAN_BAD_SETTINGS := $(SPD_BUILD)/settings_tall.tcl
FLOORPLAN_BAD_EDIT := s/^set core_height [0-9.]*$$/set core_height 1300.00/
FLOORPLAN_BAD_CASE := the core 1300 um high, off the 1.6:1 aspect
FLOORPLAN_BAD_MISS := settings: MISS: core [0-9.]* x 1300.00 um, aspect

$(FLOORPLAN_SWAPPED): $(STAGE_SCAN_STITCH)/$(TOP).odb scripts/check_floorplan.py
	$(CHECK_FLOORPLAN) $(addprefix --settings ,$(FLOW_SETTINGS)) --placed $(STAGE_SCAN_STITCH)/$(TOP).def \
	    --write-swapped $@
endif

check-floorplan-selftest: $(FLOORPLAN_SWAPPED)
	@echo "check-floorplan-selftest: $(TOP), south edge with two pins swapped ($(FLOORPLAN_SWAPPED))"
	@mkdir -p $(SPD_BUILD)
	@if $(CHECK_FLOORPLAN) $(addprefix --settings ,$(FLOW_SETTINGS)) --only pins \
	    --placed $(FLOORPLAN_SWAPPED) > $(CHECK_FLOORPLAN_LOG) 2>&1; then \
	    cat $(CHECK_FLOORPLAN_LOG); echo "check-floorplan-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "pins: MISS: south order" $(CHECK_FLOORPLAN_LOG) \
	    || { cat $(CHECK_FLOORPLAN_LOG); echo "check-floorplan-selftest: failed for another reason"; exit 1; }
	@grep "south order" $(CHECK_FLOORPLAN_LOG)
	@echo "check-floorplan-selftest: $(TOP), settings with $(FLOORPLAN_BAD_CASE)"
	@sed '$(FLOORPLAN_BAD_EDIT)' $(lastword $(FLOW_SETTINGS)) > $(FLOORPLAN_BAD_SETTINGS)
	@! cmp -s $(lastword $(FLOW_SETTINGS)) $(FLOORPLAN_BAD_SETTINGS) \
	    || { echo "check-floorplan-selftest: the line to edit was not found in $(lastword $(FLOW_SETTINGS))"; exit 1; }
	@if $(CHECK_FLOORPLAN) $(addprefix --settings ,$(filter-out $(lastword $(FLOW_SETTINGS)),$(FLOW_SETTINGS)) \
	    $(FLOORPLAN_BAD_SETTINGS)) --only settings > $(CHECK_FLOORPLAN_LOG) 2>&1; then \
	    cat $(CHECK_FLOORPLAN_LOG); echo "check-floorplan-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "$(FLOORPLAN_BAD_MISS)" $(CHECK_FLOORPLAN_LOG) \
	    || { cat $(CHECK_FLOORPLAN_LOG); echo "check-floorplan-selftest: failed for another reason"; exit 1; }
	@grep "MISS" $(CHECK_FLOORPLAN_LOG)
	@echo "check-floorplan-selftest: refused as expected"

# Trial global route of the detailed placement, with ideal clocks, and its overflow over the floorplan picture
# This judges an arrangement before the clock tree and routing are built on it.
TRIAL_ROUTE := $(SPD_BUILD)/trial_route
.PHONY: trial-route
trial-route: $(STAGE_DETAIL_PLACE)/$(TOP).odb flow/trial_route.tcl flow/floorplan_picture.py
	@mkdir -p $(TRIAL_ROUTE)
	STAGE_INPUT=$(STAGE_DETAIL_PLACE)/$(TOP) STAGE_OUTPUT=$(TRIAL_ROUTE)/$(TOP) \
	timeout $(STAGE_TIMEOUT) $(PNR) -exit flow/trial_route.tcl > $(TRIAL_ROUTE)/$(TOP).log 2>&1 \
	|| { tail -20 $(TRIAL_ROUTE)/$(TOP).log; echo "trial-route: failed, see $(TRIAL_ROUTE)/$(TOP).log"; exit 1; }
	@grep -h -E "GRT-9010|GRT-0018|^slow setup" $(TRIAL_ROUTE)/$(TOP).log | tail -3
	$(PYTHON_EXE) flow/floorplan_picture.py $(STAGE_DETAIL_PLACE)/$(TOP).def $(addprefix --lef ,$(CELL_LEFS)) \
	    --overflow $(TRIAL_ROUTE)/$(TOP)_congestion.rpt --out $(TRIAL_ROUTE)/$(TOP)_trial.png
