# Layout stages of spd

SPD_BUILD ?= build/spd
SPD_NETLIST ?= $(SPD_BUILD)/synth/spd.v
SPD_SDC ?= constraints/spd_func.sdc
STAGE_TIMEOUT ?= 3600
FLOW_SETTINGS := flow/settings.tcl
FLOW_CHECKS := flow/checks.tcl
SPD_SDC_FILES := $(SPD_SDC) $(dir $(SPD_SDC))spd_common.sdc

STAGE_FLOORPLAN := $(SPD_BUILD)/01_floorplan
STAGE_SCAN_SWAP := $(SPD_BUILD)/02_scan_swap
STAGE_PDN := $(SPD_BUILD)/03_pdn
STAGE_GLOBAL_PLACE := $(SPD_BUILD)/04_global_place
STAGE_SCAN_STITCH := $(SPD_BUILD)/05_scan_stitch
STAGE_DETAIL_PLACE := $(SPD_BUILD)/06_detail_place

# Netlist of the CI flow's last stage, for the equivalence check
PLACE_NETLIST := $(STAGE_SCAN_STITCH)/spd.v

IMAGE_PLACED := doc/images/spd_placed.png
IMAGE_DENSITY := doc/images/spd_density.png

.PHONY: floorplan place detail_place picture check-floorplan check-floorplan-selftest spd-stamp-force

floorplan: $(STAGE_PDN)/spd.odb
place: $(STAGE_SCAN_STITCH)/spd.odb
$(PLACE_NETLIST): $(STAGE_SCAN_STITCH)/spd.odb
detail_place: $(STAGE_DETAIL_PLACE)/spd.odb
picture: $(IMAGE_PLACED) $(IMAGE_DENSITY)

spd-stamp-force:

# Run one stage from the checkpoint of the stage before: $(1) stage folder, $(2) script, $(3) other inputs,
# $(4) previous stage folder or empty. The stamp holds the checksums of the script, the settings, the other
# inputs and the previous stamp, and is rewritten only when they change, so a touched file reruns nothing.
define spd_stage
$(1)/inputs.sha: $(2) $(FLOW_SETTINGS) $(3) $(if $(4),$(4)/spd.odb) spd-stamp-force
	@mkdir -p $(1)
	@sha256sum $(2) $(FLOW_SETTINGS) $(3) $(if $(4),$(4)/inputs.sha) > $(1)/inputs.sha.new
	@if cmp -s $(1)/inputs.sha.new $(1)/inputs.sha; then rm $(1)/inputs.sha.new; \
	else mv $(1)/inputs.sha.new $(1)/inputs.sha; fi

$(1)/spd.odb: $(1)/inputs.sha
	@echo "layout: $(notdir $(1))"
	@rm -f $(1)/spd.odb $(1)/spd.def
	@start=$$$$(date +%s); \
	SPD_NETLIST=$(SPD_NETLIST) SPD_SDC=$(SPD_SDC) STAGE_INPUT=$(4)/spd STAGE_OUTPUT=$(1)/spd \
	timeout $(STAGE_TIMEOUT) $(PNR) -exit $(2) > $(1)/spd.log 2>&1 \
	|| { tail -20 $(1)/spd.log; echo "layout: $(notdir $(1)) failed, see $(1)/spd.log"; exit 1; }; \
	echo "layout: $(notdir $(1)) done in $$$$(( $$$$(date +%s) - $$$$start )) s"
endef

$(eval $(call spd_stage,$(STAGE_FLOORPLAN),flow/floorplan.tcl,$(SPD_NETLIST) flow/hub_pin_order.txt,))
$(eval $(call spd_stage,$(STAGE_SCAN_SWAP),flow/scan_swap.tcl,,$(STAGE_FLOORPLAN)))
$(eval $(call spd_stage,$(STAGE_PDN),flow/pdn.tcl,,$(STAGE_SCAN_SWAP)))
$(eval $(call spd_stage,$(STAGE_GLOBAL_PLACE),flow/global_place.tcl,$(SPD_SDC_FILES) $(FLOW_CHECKS),$(STAGE_PDN)))
$(eval $(call spd_stage,$(STAGE_SCAN_STITCH),flow/scan_stitch.tcl,$(SPD_SDC_FILES) $(FLOW_CHECKS),$(STAGE_GLOBAL_PLACE)))
$(eval $(call spd_stage,$(STAGE_DETAIL_PLACE),flow/detail_place.tcl,$(SPD_SDC_FILES) $(FLOW_CHECKS) flow/spares.tcl,$(STAGE_SCAN_STITCH)))

# Pictures of the legalized placement, drawn from its DEF
$(IMAGE_PLACED) $(IMAGE_DENSITY) &: $(STAGE_DETAIL_PLACE)/spd.odb flow/picture.tcl
	@mkdir -p $(dir $(IMAGE_PLACED))
	STAGE_INPUT=$(STAGE_DETAIL_PLACE)/spd PICTURE_PLACED=$(abspath $(IMAGE_PLACED)) \
	PICTURE_DENSITY=$(abspath $(IMAGE_DENSITY)) QT_QPA_PLATFORM=offscreen \
	timeout 600 $(PNR_PY) -exit -no_init flow/picture.tcl > $(STAGE_DETAIL_PLACE)/picture.log 2>&1 \
	|| { tail -20 $(STAGE_DETAIL_PLACE)/picture.log; exit 1; }
	@for image in $(IMAGE_PLACED) $(IMAGE_DENSITY); do \
	    size=$$(stat -c %s $$image); echo "picture: $$image $$size bytes"; \
	    test $$size -gt 0 -a $$size -lt 307200 || { echo "picture: $$image is not between 0 and 300 KB"; exit 1; }; \
	done

# Floorplan and scan targets against the floorplan and the stitched placement
check-floorplan: $(STAGE_PDN)/spd.odb $(STAGE_SCAN_STITCH)/spd.odb
	python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) \
	    --floorplan $(STAGE_PDN)/spd.def --placed $(STAGE_SCAN_STITCH)/spd.def

# The check must refuse a south edge with two pins swapped
check-floorplan-selftest:
	@echo "check-floorplan-selftest: south edge with two pins swapped"
	@mkdir -p $(SPD_BUILD)
	@if python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --only pins \
	    --placed tests/cases/floorplan_pins_swapped.def > $(SPD_BUILD)/check_floorplan_selftest.log 2>&1; then \
	    cat $(SPD_BUILD)/check_floorplan_selftest.log; echo "check-floorplan-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "south order" $(SPD_BUILD)/check_floorplan_selftest.log \
	    || { cat $(SPD_BUILD)/check_floorplan_selftest.log; echo "check-floorplan-selftest: failed for another reason"; exit 1; }
	@grep "south order" $(SPD_BUILD)/check_floorplan_selftest.log
	@echo "check-floorplan-selftest: settings with the core one site wider than the frozen outline"
	@sed 's/^set core_width 2177.76$$/set core_width 2178.24/' $(FLOW_SETTINGS) > $(SPD_BUILD)/settings_wide.tcl
	@! cmp -s $(FLOW_SETTINGS) $(SPD_BUILD)/settings_wide.tcl \
	    || { echo "check-floorplan-selftest: the core_width line was not found"; exit 1; }
	@if python3 scripts/check_floorplan.py --settings $(SPD_BUILD)/settings_wide.tcl --only settings \
	    > $(SPD_BUILD)/check_floorplan_selftest.log 2>&1; then \
	    cat $(SPD_BUILD)/check_floorplan_selftest.log; echo "check-floorplan-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "settings: MISS: core 2178.24" $(SPD_BUILD)/check_floorplan_selftest.log \
	    || { cat $(SPD_BUILD)/check_floorplan_selftest.log; echo "check-floorplan-selftest: failed for another reason"; exit 1; }
	@grep "MISS" $(SPD_BUILD)/check_floorplan_selftest.log
	@echo "check-floorplan-selftest: refused as expected"
