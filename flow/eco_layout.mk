# Metal-only ECO of the block on the spare cells of the base layout

# A change names its logic at the base's register boundary, its top module, the boundary's nets and the
# committed mapping, for example
#   make eco-gds ECO_PATCH_SOURCE=eco/layout/fix.sv ECO_PATCH_TOP=fix ECO_BOUNDARY=eco/layout/boundary.txt \
#       ECO_PATCH_FILE=eco/layout/fix.tcl
ECO_BUILD ?= $(BUILD)_eco
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_PATCH_SOURCE ?=
ECO_PATCH_TOP ?=
ECO_BOUNDARY ?=
ECO_PATCH_FILE ?=
ECO_PATCH_NETLIST := $(ECO_PATCH_DIR)/$(ECO_PATCH_TOP).v
ECO_PATCH_MAPPED := $(ECO_PATCH_DIR)/$(ECO_PATCH_TOP).tcl
STAGE_METAL_ECO := $(ECO_BUILD)/11_metal_eco
STAGE_ECO_CHECK := $(ECO_BUILD)/12_eco_check
STAGE_ECO_FINAL := $(ECO_BUILD)/final

# The kinds of spare cell that the patch may use; its flops take the scan flop spares with scan tied off
ECO_PATCH_KINDS := sg13g2_dfrbpq_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
    sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_4
ECO_PATCH_SPARE_OF := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1

.PHONY: eco-patch eco-patch-update eco-layout eco-gds eco-check eco-patch-named

# Refuse to start without a change
eco-patch-named:
	@test -n "$(ECO_PATCH_SOURCE)" -a -n "$(ECO_PATCH_TOP)" -a -n "$(ECO_BOUNDARY)" -a -n "$(ECO_PATCH_FILE)" \
	    || { echo "eco: give ECO_PATCH_SOURCE, ECO_PATCH_TOP, ECO_BOUNDARY and ECO_PATCH_FILE"; exit 1; }

eco-patch: eco-patch-named $(ECO_PATCH_DIR)/check.pass
eco-layout: eco-patch-named $(STAGE_ECO_FINAL)/$(TOP).odb
eco-gds: eco-patch-named $(STAGE_ECO_FINAL)/$(TOP).gds

# Synthesize the patch onto the spare kinds
$(ECO_PATCH_DIR)/netlist.stamp: $(ECO_PATCH_SOURCE) tools/synth_patch.tcl tools/tools.mk $(LIB_SLOW) FORCE
	$(call stamp,$(SYNTH_VERSION) $(ECO_PATCH_KINDS),$(ECO_PATCH_SOURCE) tools/synth_patch.tcl tools/tools.mk $(LIB_SLOW))

$(ECO_PATCH_NETLIST): $(ECO_PATCH_DIR)/netlist.stamp
	$(call synthesize_patch,$@,$(ECO_PATCH_TOP),$(ECO_PATCH_SOURCE),$(ECO_PATCH_KINDS))

# Map it onto the spares of the base's final layout
$(ECO_PATCH_MAPPED): $(ECO_PATCH_NETLIST) $(STAGE_FINAL)/$(TOP).def eco/layout/map_patch.py $(ECO_BOUNDARY)
	$(PYTHON) eco/layout/map_patch.py --netlist $(ECO_PATCH_NETLIST) --def $(STAGE_FINAL)/$(TOP).def \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --boundary $(ECO_BOUNDARY) --source $(ECO_PATCH_SOURCE) \
	    $(addprefix --kind ,$(ECO_PATCH_SPARE_OF)) --alternative sg13g2_buf_4=sg13g2_buf_2 --join-inputs --long-net 200 --out $@

# The committed patch must be the one mapped on this base
$(ECO_PATCH_DIR)/check.pass: $(ECO_PATCH_MAPPED) $(ECO_PATCH_FILE)
	@rm -f $@
	@cmp -s $(ECO_PATCH_MAPPED) $(ECO_PATCH_FILE) || { diff $(ECO_PATCH_FILE) $(ECO_PATCH_MAPPED) | head -20; \
	    echo "eco-patch: $(ECO_PATCH_FILE) differs from the patch mapped on this base; make eco-patch-update writes it"; exit 1; }
	@echo "eco-patch: $(ECO_PATCH_FILE) is the patch mapped on this base" > $@
	@cat $@

eco-patch-update: $(ECO_PATCH_MAPPED)
	cp $(ECO_PATCH_MAPPED) $(ECO_PATCH_FILE)

# The change on the base's final layout, and the final views of the changed layout
$(eval $(call backend_stage,$(STAGE_METAL_ECO),flow/eco_spares.tcl,$(STAGE_FINAL),$(ROUTE_TIMEOUT),$(ECO_PATCH_FILE) $(ECO_PATCH_DIR)/check.pass,,ECO_PATCH=$(ECO_PATCH_FILE)))

# Extract the changed layout as sign-off does, then time the change on it
define eco_check_parasitics
	@rm -rf $(STAGE_ECO_CHECK)/parasitics && mkdir -p $(STAGE_ECO_CHECK)/parasitics
	@VIEW=parasitics VIEW_CORNER=slow_1p08V_125C VIEW_OUTPUT=$(STAGE_ECO_CHECK)/parasitics/$(TOP) \
	VIEW_WORK=$(STAGE_ECO_CHECK)/parasitics/work STAGE_INPUT=$(STAGE_METAL_ECO)/$(TOP) \
	VIEW_CAP_SCALES="slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88" \
	timeout $(STAGE_TIMEOUT) $(PNR_PY) -exit flow/views.tcl > $(STAGE_ECO_CHECK)/parasitics/extract.log 2>&1 \
	|| { tail -20 $(STAGE_ECO_CHECK)/parasitics/extract.log; echo "layout: extraction of the ECO failed"; exit 1; }
endef
$(eval $(call backend_stage,$(STAGE_ECO_CHECK),flow/eco_check.tcl,$(STAGE_METAL_ECO),$(STAGE_TIMEOUT),flow/views.tcl,$(value eco_check_parasitics),ECO_SPEF_DIR=$(STAGE_ECO_CHECK)/parasitics))
$(eval $(call backend_stage,$(STAGE_ECO_FINAL),flow/finish.tcl,$(STAGE_METAL_ECO),$(STAGE_TIMEOUT)))

# The check is a target of its own, so that a change that misses it still leaves a layout for sign-off to judge
.PHONY: eco-check
eco-check: eco-patch-named $(STAGE_ECO_CHECK)/$(TOP).odb

$(STAGE_ECO_FINAL)/$(TOP).gds $(STAGE_ECO_FINAL)/$(TOP).v $(STAGE_ECO_FINAL)/$(TOP).def: $(STAGE_ECO_FINAL)/$(TOP).odb
	@test -s $@ || { echo "layout: $@ is missing"; exit 1; }
