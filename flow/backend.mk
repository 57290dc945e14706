# Back-end stages of the block, from the detailed placement to the final views

BACKEND_SETTINGS := flow/backend_settings.tcl
BACKEND_SDC := $(wildcard constraints/*.sdc)
ROUTE_TIMEOUT ?= 14400

STAGE_CTS := $(SPD_BUILD)/07_cts
STAGE_GLOBAL_ROUTE := $(SPD_BUILD)/08_global_route
STAGE_DETAIL_ROUTE := $(SPD_BUILD)/09_detail_route
STAGE_ECO := $(SPD_BUILD)/10_eco
STAGE_FINAL := $(SPD_BUILD)/final
IMAGE_LAYOUT := doc/images/$(TOP)_layout.png
IMAGE_FLOORPLAN := doc/images/$(TOP)_floorplan.png

.PHONY: cts route eco final gds layout-picture floorplan-picture

cts: $(STAGE_CTS)/$(TOP).odb
route: $(STAGE_DETAIL_ROUTE)/$(TOP).odb
eco: $(STAGE_ECO)/$(TOP).odb
final: $(STAGE_FINAL)/$(TOP).odb
gds: $(STAGE_FINAL)/$(TOP).gds
layout-picture: $(IMAGE_LAYOUT)
floorplan-picture: $(IMAGE_FLOORPLAN)

# Run one back-end stage from the checkpoint before: $(1) stage folder, $(2) script, $(3) previous stage
# folder, $(4) time limit in seconds, $(5) other inputs, $(6) commands run first, $(7) further variables of the
# stage. The stamp holds the checksums of the script, both settings files, the constraints, the other inputs
# and the previous stamp, so the stage reruns when their content changes, never on dates alone.
define backend_stage
$(1)/inputs.sha: $(2) $(FLOW_SETTINGS) $(BACKEND_SETTINGS) $(BACKEND_SDC) $(5) $(3)/$(TOP).odb spd-stamp-force
	@mkdir -p $(1)
	@sha256sum $(2) $(FLOW_SETTINGS) $(BACKEND_SETTINGS) $(BACKEND_SDC) $(5) $(3)/inputs.sha > $(1)/inputs.sha.new
	@if cmp -s $(1)/inputs.sha.new $(1)/inputs.sha; then rm $(1)/inputs.sha.new; \
	else mv $(1)/inputs.sha.new $(1)/inputs.sha; fi

$(1)/$(TOP).odb: $(1)/inputs.sha
	@echo "layout: $(notdir $(1))"
	@rm -f $(1)/$(TOP).odb $(1)/$(TOP).def $(1)/$(TOP).v $(1)/$(TOP).gds
	$(6)
	@start=$$$$(date +%s); \
	SPD_SDC=$(SPD_SDC) STAGE_INPUT=$(3)/$(TOP) STAGE_OUTPUT=$(1)/$(TOP) $(7) \
	timeout $(4) $(PNR) -exit $(2) > $(1)/$(TOP).log 2>&1 \
	|| { tail -20 $(1)/$(TOP).log; echo "layout: $(notdir $(1)) failed, see $(1)/$(TOP).log"; exit 1; }; \
	echo "layout: $(notdir $(1)) done in $$$$(( $$$$(date +%s) - $$$$start )) s"; \
	{ grep -h -E "^(slow|fast) (setup|hold):" $(1)/$(TOP).log | tail -4 || true; }
endef

# Parasitics of the routed layout for the ECO, extracted in OpenROAD as sign-off extracts them: one nominal
# extraction from the DEF, written for the slow and fast corners with sign-off's capacitance scales
ECO_PARASITICS := $(STAGE_ECO)/parasitics
define eco_parasitics
	@rm -rf $(ECO_PARASITICS) && mkdir -p $(ECO_PARASITICS)
	@VIEW=parasitics VIEW_CORNER=slow_1p08V_125C VIEW_OUTPUT=$(ECO_PARASITICS)/$(TOP) VIEW_WORK=$(ECO_PARASITICS)/work \
	STAGE_INPUT=$(STAGE_DETAIL_ROUTE)/$(TOP) VIEW_CAP_SCALES="slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88" \
	timeout $(STAGE_TIMEOUT) $(PNR_PY) -exit flow/views.tcl > $(ECO_PARASITICS)/extract.log 2>&1 \
	|| { tail -20 $(ECO_PARASITICS)/extract.log; echo "layout: extraction for the ECO failed"; exit 1; }
endef

$(eval $(call backend_stage,$(STAGE_CTS),flow/cts.tcl,$(STAGE_DETAIL_PLACE),$(STAGE_TIMEOUT)))
$(eval $(call backend_stage,$(STAGE_GLOBAL_ROUTE),flow/global_route.tcl,$(STAGE_CTS),$(STAGE_TIMEOUT)))
$(eval $(call backend_stage,$(STAGE_DETAIL_ROUTE),flow/detail_route.tcl,$(STAGE_GLOBAL_ROUTE),$(ROUTE_TIMEOUT)))
$(eval $(call backend_stage,$(STAGE_ECO),flow/eco.tcl,$(STAGE_DETAIL_ROUTE),$(ROUTE_TIMEOUT),flow/views.tcl,$(value eco_parasitics),ECO_SPEF_DIR=$(ECO_PARASITICS)))
$(eval $(call backend_stage,$(STAGE_FINAL),flow/finish.tcl,$(STAGE_ECO),$(STAGE_TIMEOUT)))

# The final stage writes the GDS and the routed netlist beside its database
$(STAGE_FINAL)/$(TOP).gds $(STAGE_FINAL)/$(TOP).v $(STAGE_FINAL)/$(TOP).def: $(STAGE_FINAL)/$(TOP).odb
	@test -s $@ || { echo "layout: $@ is missing"; exit 1; }

# Picture of the routed layout, drawn from the final DEF
define layout_picture_script
source flow/settings.tcl
read_lef $$tech_lef
read_lef $$cell_lef
read_lef $$macro_lef
read_def $$::env(STAGE_INPUT).def
save_image -width 600 \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Blockages false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $$::env(PICTURE_LAYOUT)
endef

$(IMAGE_LAYOUT): $(STAGE_FINAL)/$(TOP).def flow/backend.mk
	@mkdir -p $(dir $(IMAGE_LAYOUT))
	$(file > $(STAGE_FINAL)/picture.tcl,$(layout_picture_script))
	STAGE_INPUT=$(STAGE_FINAL)/$(TOP) PICTURE_LAYOUT=$(abspath $(IMAGE_LAYOUT)) QT_QPA_PLATFORM=offscreen \
	timeout 900 $(PNR_PY) -exit -no_init $(STAGE_FINAL)/picture.tcl > $(STAGE_FINAL)/picture.log 2>&1 \
	|| { tail -20 $(STAGE_FINAL)/picture.log; exit 1; }
	@size=$$(stat -c %s $@); echo "picture: $@ $$size bytes"; \
	test $$size -gt 0 -a $$size -lt 307200 || { echo "picture: $@ is not between 0 and 300 KB"; exit 1; }

# Floorplan picture of the final DEF, with the memories named, the cells coloured by unit and the pins by
# interface group, and no routing. The PNG is committed, and this target remakes it.
$(IMAGE_FLOORPLAN): $(STAGE_FINAL)/$(TOP).def flow/floorplan_picture.py $(CELL_LEFS)
	@mkdir -p $(dir $(IMAGE_FLOORPLAN))
	$(PYTHON_EXE) flow/floorplan_picture.py $(STAGE_FINAL)/$(TOP).def $(addprefix --lef ,$(CELL_LEFS)) --out $@
	@size=$$(stat -c %s $@); \
	test $$size -gt 0 -a $$size -lt 307200 || { echo "picture: $@ is not between 0 and 300 KB"; exit 1; }
