# Tool commands for the Makefile

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# Files of the equivalence job, which its stage stamps
EQUIV_TOOL_FILES := tools/eqcheck.yaml.in tools/drop_ports.py

# Simulator command for a file list, in four states, and its options for a gate-level netlist
SIM_RUN             ?= $(SIM) sim --threads 1 --build-threads 1 --timescale 1ns/1ps
SIM_NETLIST_OPTIONS ?= -nospecify
# Option, followed by a folder, that keeps a copy's compiled image for all its runs
SIM_CACHE_OPTION    ?= --cache
STA   ?= sta

# The router draws no pictures, so OpenROAD draws them from the DEF
PNR_PY ?= openroad

# Versions go into the stamps, so a new tool build reruns its stages
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null | head -1)

# Synthesis: $(call synthesize,OUT_DIR,FILE_LIST,SDC)
define synthesize
	rm -rf $(1)/stages $(1)/$(TOP).v
	mkdir -p $(1)
	SYNTH_TOP=$(TOP) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT=$(1) \
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(LIB_SLOW)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(1)/synth.log
	test -s $(1)/$(TOP).v
endef

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(LIB_SLOW))))
EQUIV_SCAN_CONSTANTS := constants: {scan_en: 0$(comma) test_mode: 0}

# Equivalence check of a netlist against the RTL:
# $(call equivalence_check,NETLIST,RUN_DIR,STAGES_DIR,SCAN)
# With SCAN set, scan_en and test_mode are held at 0 and scan_out is taken off both designs.
# eqcheck refuses links and inputs in its working folder, so it runs in the real folder with its inputs in in/.
define equivalence_check
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LIB_SLOW)) $(if $(4),--remove-port scan_out) \
	    --findings $(2)/in/reference.findings -o $(2)/in/reference.v -f $(FILE_LIST) 2>&1 | tee $(2)/reference.log
	$(if $(4),$(PYTHON) tools/drop_ports.py $(1) $(2)/in/netlist.v --top $(TOP) --port scan_out,cp $(1) $(2)/in/netlist.v)
	cp -r $(3) $(2)/in/stages
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@CONSTANTS@|$(if $(4),$(EQUIV_SCAN_CONSTANTS))|" tools/eqcheck.yaml.in > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.log
endef

# Synthesis of a metal-only patch onto the spare cells' kinds: $(call synthesize_patch,OUT_NETLIST,TOP,SOURCE,KINDS)
define synthesize_patch
	rm -f $(1)
	mkdir -p $(dir $(1))
	PATCH_TOP=$(2) PATCH_SOURCE=$(3) PATCH_OUT=$(1) PATCH_CELLS="$(4)" SYNTH_LIBS="$(LIB_SLOW)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
	$(SYNTH) tools/synth_patch.tcl 2>&1 | tee $(basename $(1)).log
	test -s $(1)
endef
