# Luzonite-SPD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Block: the two-lane product spd, or its one-lane derivative with BLOCK=spd_one_lane. The block's name is
# the top module and the stem of every file that the flow writes for it.
BLOCK     ?= spd
TOP       := $(BLOCK)
BUILD     ?= build/$(BLOCK)
THREADS   ?= 4
PYTHON    ?= python3

ifeq ($(BLOCK),spd)
FILE_LIST      ?= rtl/files.f
DESIGN         := design.json
DESIGN_150     := design_150.json
LANES          := 2
BLOCK_ID       := 0x53504401
BLOCK_SETTINGS :=
else ifeq ($(BLOCK),spd_one_lane)
FILE_LIST      ?= rtl/files_one_lane.f
DESIGN         := design_one_lane.json
DESIGN_150     := design_one_lane_150.json
LANES          := 1
BLOCK_ID       := 0x53504411
BLOCK_SETTINGS := flow/settings_spd_one_lane.tcl
else
$(error BLOCK=$(BLOCK) is not a block of this project; use spd or spd_one_lane)
endif

# Every layout and timing session reads the block's name from SPD_TOP
export SPD_TOP := $(TOP)

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PDK_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM      := RM_IHPSG13_1P_256x64_c2_bm_bist

# Slow corner views, macros last
LIB_SLOW  := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM).lef

SDC_DIR   := constraints
SDC_FUNC  := $(SDC_DIR)/spd_func.sdc
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc)

RTL_FILES := $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' $(FILE_LIST))

include tools/tools.mk
include model/model.mk

.PHONY: all synth equivalence ci-flow place clean ci signoff-function signoff-bench signoff-function-150 signoff-early FORCE
all: synth

# Content stamps: $(call stamp,SETTINGS,FILES) rewrites the target only when the digest of the settings and
# of the files' contents changes. Stages depend on stamps, so they rerun on content and never on dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES  := $(SYNTH_DIR)/stages
SYNTH_INPUTS  := $(FILE_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(LIB_SLOW) $(TECH_LEF) $(CELL_LEFS)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.stamp: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(TOP) $(SDC_FUNC) threads=$(THREADS),$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	$(call synthesize,$(SYNTH_DIR),$(FILE_LIST),$(SDC_FUNC))

# Layout stages, up to global placement, and their netlist
SPD_BUILD   := $(BUILD)
SPD_NETLIST := $(SYNTH_NETLIST)
SPD_SDC     := $(SDC_FUNC)
-include flow/stages.mk

ifeq ($(wildcard flow/stages.mk),)
place:
	@echo "make: flow/stages.mk is missing, so the layout stages up to placement are not defined" >&2
	@exit 1
endif

PLACE_NETLIST ?= $(BUILD)/place/$(TOP).v

ci-flow: place equivalence

# Equivalence check, by default of the last netlist of the CI flow. Any netlist but the synthesized one
# holds scan, so scan_en and test_mode are held at 0 there and the scan outputs are not compared.
NETLIST    ?= $(PLACE_NETLIST)
EQUIV_NAME := $(basename $(notdir $(NETLIST)))_$(lastword $(subst /, ,$(dir $(NETLIST))))
EQUIV_DIR  := $(BUILD)/equivalence/$(EQUIV_NAME)
EQUIV_SCAN := $(if $(filter $(abspath $(SYNTH_NETLIST)),$(abspath $(NETLIST))),,scan)
EQUIV_INPUTS := $(NETLIST) $(SYNTH_NETLIST) $(FILE_LIST) $(RTL_FILES) tools/tools.mk $(EQUIV_TOOL_FILES) $(LIB_SLOW)

equivalence: $(EQUIV_DIR).pass

$(EQUIV_DIR).stamp: $(EQUIV_INPUTS) FORCE
	$(call stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV_SCAN) threads=$(THREADS),$(EQUIV_INPUTS))

$(EQUIV_DIR).pass: $(EQUIV_DIR).stamp
	rm -f $@
	$(call equivalence_check,$(NETLIST),$(EQUIV_DIR),$(SYNTH_STAGES),$(EQUIV_SCAN))
	echo "$(NETLIST) equals the RTL" > $@

clean:
	rm -rf $(BUILD) $(ECO_BUILD)

# Sign-off runs used by CI. Each --only run gets its own folder, since a run empties it.
SIGNOFF            ?= signoff
SIGNOFF_CONFIG     := signoff/$(BLOCK).toml
SIGNOFF_CONFIG_150 := signoff/$(BLOCK)_150.toml
SIGNOFF_OUT        ?= build/signoff
SIGNOFF_CI         := $(SIGNOFF_OUT)/ci$(if $(filter-out spd,$(BLOCK)),-$(BLOCK))
PLACED_DEF         ?= $(STAGE_SCAN_STITCH)/$(TOP).def

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)-function

# The bench alone, and the configuration against the specification's locked limits
signoff-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_CI)-bench

# The 150 MHz grade's bench, at its period, and its configuration against the specification's locked limits
signoff-function-150:
	$(SIGNOFF) run $(SIGNOFF_CONFIG_150) --only lock,design,bench --out $(SIGNOFF_CI)-function-150

signoff-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_CI)-early

# Every check of a landing, in one list
ci:
	bash scripts/ci.sh
-include scripts/checks.mk
-include scripts/mutants.mk
-include scripts/gate_checks.mk
-include flow/backend.mk
-include flow/views.mk
-include tests/long_sim.mk
-include flow/eco_layout.mk
-include scripts/records_abort.mk
-include tools/records_proof.mk
-include scripts/directed.mk
