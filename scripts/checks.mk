# Checks of the block that the sign-off command does not make

CHECKS_DIR ?= $(BUILD)/checks
FINAL_DIR  ?= $(BUILD)/final
PYTHON_EXE ?= python3
OPENROAD   ?= openroad

.PHONY: power power-estimate power-selftest power-units-selftest cell-count four-state four-state-selftest check-top-metal check-top-metal-selftest \
        scan-shift scan-shift-selftest ir-drop

# Idle, one-lane and clock-gating figures from the workload, idle and one-lane runs of the block's bench, on the
# routed block. The core period is the speed grade's, which the sign-off targets set in SPD_CORE_PERIOD; by
# default the 150 MHz grade's, which the constraints also take when it is unset.
SPD_CORE_PERIOD ?= 6.66
POWER_COMMAND = $(PYTHON) scripts/power.py --top $(TOP) --lanes $(LANES) --design $(DESIGN) \
    --simulator "$(SIM_RUN)" --netlist-options="$(SIM_NETLIST_OPTIONS)" --openroad $(OPENROAD) --sdc $(SDC_FUNC) \
    --period-ns $(SPD_CORE_PERIOD) --file-list $(FILE_LIST) --spef-glob "$(SIGNOFF_OUT)/*/parasitics/typ_1p20V_25C.spef"

power:
	$(POWER_COMMAND) --out $(CHECKS_DIR)/power --routed-def $(FINAL_DIR)/$(TOP).def

# Figures from the legalized placement before routing, an estimate that never passes
power-estimate:
	$(POWER_COMMAND) --out $(CHECKS_DIR)/power_estimate --placed-estimate $(STAGE_DETAIL_PLACE)/$(TOP).def

# The power check must refuse a build without a routed layout, and a layout that no extraction was made from
POWER_BAD := $(CHECKS_DIR)/power_selftest
power-selftest: power-units-selftest
	@mkdir -p $(POWER_BAD)
	@echo "power-selftest: build without a routed layout"
	@if $(POWER_COMMAND) --out $(POWER_BAD)/no_def --routed-def $(POWER_BAD)/missing/$(TOP).def \
	    > $(POWER_BAD)/no_def.log 2>&1; then \
	    cat $(POWER_BAD)/no_def.log; echo "power-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "FAIL routed layout .* is missing" $(POWER_BAD)/no_def.log \
	    || { cat $(POWER_BAD)/no_def.log; echo "power-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(POWER_BAD)/no_def.log
	@echo "power-selftest: layout without extracted parasitics"
	@if $(POWER_COMMAND) --out $(POWER_BAD)/no_spef --routed-def tests/cases/floorplan_pins_swapped.def \
	    > $(POWER_BAD)/no_spef.log 2>&1; then \
	    cat $(POWER_BAD)/no_spef.log; echo "power-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "FAIL no parasitics .* were extracted from" $(POWER_BAD)/no_spef.log \
	    || { cat $(POWER_BAD)/no_spef.log; echo "power-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(POWER_BAD)/no_spef.log
	@echo "power-selftest: refused as expected"

# The split by unit must pass small instance tables whose standard cells sum to 4.70 mW at work and 0.42 mW idle,
# and refuse them with an instance of no unit and with a row removed
POWER_UNITS_BAD := $(CHECKS_DIR)/power_units_selftest
POWER_SPLIT = scripts/power.py --lanes $(LANES) --simulator "$(SIM_RUN)" --period-ns $(SPD_CORE_PERIOD) --split-only
power-units-selftest:
	@rm -rf $(POWER_UNITS_BAD) && mkdir -p $(POWER_UNITS_BAD)/good $(POWER_UNITS_BAD)/no_unit $(POWER_UNITS_BAD)/row_removed
	@printf 'POWER run=%s std_cell_mw=%s clock_mw=0 macro_mw=%s total_mw=%s\n' \
	    workload 4.7000 0.7000 5.4000 idle 0.4200 0.0500 0.4700 > $(POWER_UNITS_BAD)/good/analysis.log
	@printf '%s\t%s\t%s\t%s\t%s\t%s\n' instance cell internal_w switching_w leakage_w total_w \
	    'g_lane\[0\].u_zoom.phase_q' sg13g2_sdfrbpq_1 1.0e-3 0.5e-3 0 1.5e-3 \
	    clkbuf_leaf_0_clk sg13g2_buf_8 2.0e-3 1.0e-3 0 3.0e-3 \
	    rebuffer12 sg13g2_buf_1 1.0e-4 1.0e-4 0 2.0e-4 \
	    'g_lane[0].u_lane.u_frame_ping.u_macro' $(SRAM) 7.0e-4 0 0 7.0e-4 \
	    spare_sequencer_0_antennanp_0 sg13g2_antennanp -2.0e-16 0 4.32e-12 4.3198e-12 \
	    FILLER_0_0 sg13g2_fill_8 0 0 0 0 > $(POWER_UNITS_BAD)/good/workload.instances.tsv
	@printf '%s\t%s\t%s\t%s\t%s\t%s\n' instance cell internal_w switching_w leakage_w total_w \
	    'g_lane\[0\].u_zoom.phase_q' sg13g2_sdfrbpq_1 0.6e-4 0.4e-4 0 1.0e-4 \
	    clkbuf_leaf_0_clk sg13g2_buf_8 2.0e-4 1.0e-4 0 3.0e-4 \
	    rebuffer12 sg13g2_buf_1 1.0e-5 1.0e-5 0 2.0e-5 \
	    'g_lane[0].u_lane.u_frame_ping.u_macro' $(SRAM) 5.0e-5 0 0 5.0e-5 \
	    FILLER_0_0 sg13g2_fill_8 0 0 0 0 > $(POWER_UNITS_BAD)/good/idle.instances.tsv
	@echo "power-units-selftest: the good tables"
	@$(PYTHON) $(POWER_SPLIT) --out $(POWER_UNITS_BAD)/good > $(POWER_UNITS_BAD)/good.log 2>&1 \
	    || { cat $(POWER_UNITS_BAD)/good.log; echo "power-units-selftest: the good tables were refused"; exit 1; }
	@grep -E -q "^lane 0 zoom +1.500 +0.100 +2.13 +23.8$$" $(POWER_UNITS_BAD)/good.log \
	    && grep -E -q "^standard cells +4.700 +0.420 +8.94 +100.0$$" $(POWER_UNITS_BAD)/good.log \
	    || { cat $(POWER_UNITS_BAD)/good.log; echo "power-units-selftest: wrong split"; exit 1; }
	@grep -E "^(lane 0 zoom|standard cells) " $(POWER_UNITS_BAD)/good.log
	@cp $(POWER_UNITS_BAD)/good/* $(POWER_UNITS_BAD)/no_unit/
	@printf 'u_filter._1_\tsg13g2_nand2_1\t1.0e-5\t0\t0\t1.0e-5\n' >> $(POWER_UNITS_BAD)/no_unit/idle.instances.tsv
	$(call refused,power-units-selftest,$(POWER_UNITS_BAD),no_unit,\
	    $(POWER_SPLIT) --out $(POWER_UNITS_BAD)/no_unit,no unit rule matches instance u_filter._1_)
	@cp $(POWER_UNITS_BAD)/good/* $(POWER_UNITS_BAD)/row_removed/
	@grep -v rebuffer12 $(POWER_UNITS_BAD)/good/idle.instances.tsv > $(POWER_UNITS_BAD)/row_removed/idle.instances.tsv
	$(call refused,power-units-selftest,$(POWER_UNITS_BAD),row_removed,\
	    $(POWER_SPLIT) --out $(POWER_UNITS_BAD)/row_removed,standard cells sum to 0.4000 mW)
	@echo "power-units-selftest: refused as expected"

# Placed standard cells of the routed block by kind and by unit
cell-count:
	$(PYTHON) scripts/cell_count.py $(FINAL_DIR)/$(TOP).def --lanes $(LANES) --out $(CHECKS_DIR)/cell_count.txt

# No control output unknown after both resets, from power-up, and the block's ID read back
four-state:
	SIM_RUN="$(SIM_RUN)" bash scripts/four_state.sh $(CHECKS_DIR)/four_state $(FILE_LIST) $(TOP) $(BLOCK_ID)

# The reset check must refuse a copy of the RTL whose cfg_ack flop has lost its reset
FOUR_STATE_BAD := $(CHECKS_DIR)/four_state_selftest
four-state-selftest:
	@echo "four-state-selftest: RTL copy without the reset of cfg_ack"
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)/rtl
	@cp $(RTL_FILES) $(FOUR_STATE_BAD)/rtl/
	@sed -i "/cfg_ack <= 1'b0;/d" $(FOUR_STATE_BAD)/rtl/spd_cfg_port.sv
	@! cmp -s rtl/spd_cfg_port.sv $(FOUR_STATE_BAD)/rtl/spd_cfg_port.sv \
	    || { echo "four-state-selftest: the reset line was not found"; exit 1; }
	@sed "s|^rtl/|$(FOUR_STATE_BAD)/rtl/|" $(FILE_LIST) > $(FOUR_STATE_BAD)/files.f
	@if SIM_RUN="$(SIM_RUN)" bash scripts/four_state.sh $(FOUR_STATE_BAD)/run $(FOUR_STATE_BAD)/files.f $(TOP) $(BLOCK_ID) \
	    > $(FOUR_STATE_BAD)/selftest.log 2>&1; then \
	    cat $(FOUR_STATE_BAD)/selftest.log; echo "four-state-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "unknown: .*cfg_ack x" $(FOUR_STATE_BAD)/selftest.log \
	    || { cat $(FOUR_STATE_BAD)/selftest.log; echo "four-state-selftest: failed for another reason"; exit 1; }
	@grep -m 1 "unknown:" $(FOUR_STATE_BAD)/selftest.log
	@echo "four-state-selftest: refused as expected"

# No shape on TopMetal2 in the block GDS
check-top-metal:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FINAL_DIR)/$(TOP).gds

# The layer check must refuse the SRAM's GDS with a TopMetal2 square added
TOP_METAL_BAD := $(CHECKS_DIR)/top_metal_selftest
check-top-metal-selftest:
	@echo "check-top-metal-selftest: SRAM layout with a TopMetal2 square"
	@mkdir -p $(TOP_METAL_BAD)
	@$(PYTHON_EXE) tests/top_metal/add_shape.py $(PDK_REF)/sg13g2_sram/gds/$(SRAM).gds $(TOP_METAL_BAD)/sram_top_metal2.gds
	@if $(PYTHON_EXE) scripts/check_gds_layers.py $(TOP_METAL_BAD)/sram_top_metal2.gds > $(TOP_METAL_BAD)/selftest.log 2>&1; then \
	    cat $(TOP_METAL_BAD)/selftest.log; echo "check-top-metal-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "TopMetal2: 1 shapes" $(TOP_METAL_BAD)/selftest.log \
	    || { cat $(TOP_METAL_BAD)/selftest.log; echo "check-top-metal-selftest: failed for another reason"; exit 1; }
	@grep "TopMetal2: 1 shapes" $(TOP_METAL_BAD)/selftest.log
	@echo "check-top-metal-selftest: refused as expected"

# A pattern through each of the eight chains, on the final netlist or, until it exists, the stitched one
SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/$(TOP).v) $(PLACE_NETLIST))
scan-shift:
	$(PYTHON) scripts/scan_shift.py --top $(TOP) --netlist $(SCAN_NETLIST) --reference $(PLACE_NETLIST) \
	    --out $(CHECKS_DIR)/scan_shift --simulator "$(SIM_RUN)" --netlist-options="$(SIM_NETLIST_OPTIONS)"

# The shift check must refuse a netlist with two links of chain 3 swapped
SCAN_BAD := $(CHECKS_DIR)/scan_shift_selftest
scan-shift-selftest:
	@echo "scan-shift-selftest: $(SCAN_NETLIST) with two links of chain 3 swapped"
	@mkdir -p $(SCAN_BAD)
	@$(PYTHON) tests/scan_shift/swap_links.py $(SCAN_NETLIST) $(SCAN_BAD)/$(TOP)_swapped.v
	@if $(PYTHON) scripts/scan_shift.py --top $(TOP) --netlist $(SCAN_BAD)/$(TOP)_swapped.v --reference $(PLACE_NETLIST) \
	    --out $(SCAN_BAD)/run --simulator "$(SIM_RUN)" --netlist-options="$(SIM_NETLIST_OPTIONS)" \
	    > $(SCAN_BAD)/selftest.log 2>&1; then \
	    cat $(SCAN_BAD)/selftest.log; echo "scan-shift-selftest: the check passed a bad input"; exit 1; fi
	@grep -q "chain 3: length .* FAIL" $(SCAN_BAD)/selftest.log \
	    || { cat $(SCAN_BAD)/selftest.log; echo "scan-shift-selftest: failed for another reason"; exit 1; }
	@grep "FAIL" $(SCAN_BAD)/selftest.log
	@echo "scan-shift-selftest: refused as expected"

# Static IR drop of the routed block at the workload's power, fed from the chip's TopMetal2 grid
ir-drop:
	IR_DEF=$(FINAL_DIR)/$(TOP).def IR_VCD=$(CHECKS_DIR)/power/workload.vcd IR_SDC=$(SDC_FUNC) \
	IR_LIMITS=signoff/$(TOP).limits.toml \
	IR_OUT=$(CHECKS_DIR)/ir_drop timeout 3600 $(OPENROAD) -exit -no_init scripts/ir_drop.tcl

# Insertion delay, skew, tree size, memory clock offsets and clock-pin slew of the routed layout at the slow and
# fast corners, and the tree's power and clock-pin slew at the typical corner
# CLOCK_EXTRACTION takes the parasitics of a sign-off run on the same layout (signoff), extracts them with the
# flow's rules (flow) or estimates them from the placement of a layout before routing (placement).
# CLOCK_SLEW_LIMIT (ns) tightens every Liberty slew limit, to see the check refuse a tree.
CLOCK_DIR          ?= $(CHECKS_DIR)/clock
CLOCK_DEF          ?= $(FINAL_DIR)/$(TOP).def
CLOCK_SIGNOFF_RUNS ?= $(SIGNOFF_OUT)
CLOCK_EXTRACTION   ?= signoff
CLOCK_SLEW_LIMIT   ?=
CLOCK_THREADS      ?= 2
CLOCK_CORNERS      := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
.PHONY: clock-report clock-report-selftest
clock-report:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/report.txt $(CLOCK_DIR)/tables.txt $(CLOCK_DIR)/registers.tsv \
	    $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(corner).txt $(CLOCK_DIR)/$(corner)_*.tsv)
	@failed=0; \
	for corner in slow fast typ; do \
	    CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$(SDC_FUNC) CLOCK_OUT=$(CLOCK_DIR) \
	    CLOCK_SIGNOFF_RUNS=$(CLOCK_SIGNOFF_RUNS) CLOCK_EXTRACTION=$(CLOCK_EXTRACTION) \
	    CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_THREADS=$(CLOCK_THREADS) \
	    timeout 1800 $(OPENROAD) -exit -no_init scripts/clock_report.tcl || failed=1; \
	done; \
	if [ -f $(CLOCK_DIR)/slow_1p08V_125C_sinks.tsv ]; then \
	    $(PYTHON) scripts/clock_tables.py --lanes $(LANES) --sinks $(CLOCK_DIR)/slow_1p08V_125C_sinks.tsv \
	        --tree $(CLOCK_DIR)/slow_1p08V_125C_tree.tsv --out $(CLOCK_DIR)/tables.txt \
	        --registers $(CLOCK_DIR)/registers.tsv || failed=1; \
	fi; \
	for table in $(CLOCK_DIR)/slow_1p08V_125C.txt $(CLOCK_DIR)/tables.txt $(CLOCK_DIR)/fast_1p32V_m40C.txt \
	    $(CLOCK_DIR)/typ_1p20V_25C.txt; do \
	    if [ -f $$table ]; then cat $$table; echo; fi; \
	done > $(CLOCK_DIR)/report.txt; \
	echo "clock-report: wrote $(CLOCK_DIR)/report.txt"; \
	test $$failed -eq 0 || { echo "clock-report: FAIL"; exit 1; }

# The report must refuse to run without a sign-off extraction of the layout
CLOCK_BAD := $(CLOCK_DIR)_selftest
clock-report-selftest:
	@rm -rf $(CLOCK_BAD)
	@mkdir -p $(CLOCK_BAD)/runs
	@echo "clock-report-selftest: sign-off runs in the empty folder $(CLOCK_BAD)/runs"
	@if $(MAKE) --no-print-directory clock-report CLOCK_EXTRACTION=signoff CLOCK_SIGNOFF_RUNS=$(CLOCK_BAD)/runs \
	    CLOCK_DIR=$(CLOCK_BAD)/report > $(CLOCK_BAD)/selftest.log 2>&1; then \
	    cat $(CLOCK_BAD)/selftest.log; echo "clock-report-selftest: the report ran without a sign-off extraction"; exit 1; fi
	@grep -q "FAIL no sign-off extraction: none of the 0 runs" $(CLOCK_BAD)/selftest.log \
	    || { cat $(CLOCK_BAD)/selftest.log; echo "clock-report-selftest: failed for another reason"; exit 1; }
	@grep "FAIL no sign-off extraction" $(CLOCK_BAD)/selftest.log
	@echo "clock-report-selftest: refused as expected"

# Leaf cluster of the clock tree from the kit's Liberty and the platform's clock wire RC: the largest diameter
# whose spread within a cluster stays within a quarter of cts_max_skew, and the smallest leaf cell that holds
# the clock slew there. The sinks are read from the stitched netlist or, until it exists, the synthesized one.
CLOCK_CLUSTER_LIBS    ?= $(PDK_REF)/sg13g2_stdcell/lib
CLOCK_CLUSTER_NETLIST ?= $(firstword $(wildcard $(STAGE_SCAN_STITCH)/$(TOP).v $(SYNTH_NETLIST)))
CLOCK_CLUSTER_OUT     ?= $(CHECKS_DIR)/clock_cluster.txt
CLOCK_CLUSTER_ARGS    := --rc $(PLATFORM)/setRC.tcl --settings flow/backend_settings.tcl
.PHONY: clock-cluster clock-cluster-selftest
clock-cluster:
	$(PYTHON) scripts/clock_cluster.py $(CLOCK_CLUSTER_ARGS) --lib-dir $(CLOCK_CLUSTER_LIBS) \
	    $(addprefix --netlist ,$(CLOCK_CLUSTER_NETLIST)) --out $(CLOCK_CLUSTER_OUT)

# The derivation must pass the kit's libraries, and refuse a typical library without the rise transition
# table of sg13g2_buf_8 and one whose max_capacitance of sg13g2_buf_4 cannot be read
CLOCK_CLUSTER_BAD := $(CHECKS_DIR)/clock_cluster_selftest
CLOCK_CLUSTER_TYP := $(CLOCK_CLUSTER_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib
clock-cluster-selftest:
	@mkdir -p $(CLOCK_CLUSTER_BAD)
	@echo "clock-cluster-selftest: the kit's libraries"
	@$(PYTHON) scripts/clock_cluster.py $(CLOCK_CLUSTER_ARGS) --lib-dir $(CLOCK_CLUSTER_LIBS) \
	    > $(CLOCK_CLUSTER_BAD)/good.log 2>&1 \
	    || { cat $(CLOCK_CLUSTER_BAD)/good.log; echo "clock-cluster-selftest: the kit's libraries were refused"; exit 1; }
	@grep "clock-cluster: PASS" $(CLOCK_CLUSTER_BAD)/good.log
	@awk '/cell \(sg13g2_buf_8\)/ { cell = 1 } cell && /rise_transition/ { skip = 1 } \
	    skip && /^ *} *$$/ { skip = 0; cell = 0; next } !skip' $(CLOCK_CLUSTER_TYP) > $(CLOCK_CLUSTER_BAD)/no_table.lib
	@! cmp -s $(CLOCK_CLUSTER_TYP) $(CLOCK_CLUSTER_BAD)/no_table.lib \
	    || { echo "clock-cluster-selftest: the table of sg13g2_buf_8 was not found"; exit 1; }
	$(call refused,clock-cluster-selftest,$(CLOCK_CLUSTER_BAD),no_table,\
	    scripts/clock_cluster.py $(CLOCK_CLUSTER_ARGS) --lib-dir $(CLOCK_CLUSTER_LIBS) \
	    --typical $(CLOCK_CLUSTER_BAD)/no_table.lib,sg13g2_buf_8/X has no rise_transition table)
	@awk '/cell \(sg13g2_buf_4\)/ { cell = 1 } cell && /max_capacitance/ { sub(/: [0-9.]+/, ": n/a"); cell = 0 } 1' \
	    $(CLOCK_CLUSTER_TYP) > $(CLOCK_CLUSTER_BAD)/unparsable.lib
	@! cmp -s $(CLOCK_CLUSTER_TYP) $(CLOCK_CLUSTER_BAD)/unparsable.lib \
	    || { echo "clock-cluster-selftest: the load limit of sg13g2_buf_4 was not found"; exit 1; }
	$(call refused,clock-cluster-selftest,$(CLOCK_CLUSTER_BAD),unparsable,\
	    scripts/clock_cluster.py $(CLOCK_CLUSTER_ARGS) --lib-dir $(CLOCK_CLUSTER_LIBS) \
	    --typical $(CLOCK_CLUSTER_BAD)/unparsable.lib,sg13g2_buf_4/X max_capacitance: unparsable value)
	@echo "clock-cluster-selftest: refused as expected"

# Power of the routed block by unit and by cell kind, from a sign-off run's table of instance power. The
# clock tree rule is held to the clock nets of the layout that run read.
POWER_BREAKDOWN_TSV       ?= $(SIGNOFF_OUT)/$(TOP)/power/instances.tsv
POWER_BREAKDOWN_DEF       ?= $(dir $(POWER_BREAKDOWN_TSV))../layout/final.def
POWER_BREAKDOWN_LABEL     ?= 133 MHz grade
POWER_BREAKDOWN_EXPECT_MW ?=
POWER_BREAKDOWN_OUT       ?= $(CHECKS_DIR)/power_breakdown.rst
.PHONY: power-breakdown power-breakdown-selftest clock-edges clock-edges-selftest
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py "$(POWER_BREAKDOWN_LABEL)=$(POWER_BREAKDOWN_TSV)" --lanes $(LANES) \
	    --def $(POWER_BREAKDOWN_DEF) $(if $(POWER_BREAKDOWN_EXPECT_MW),--expect-mw $(POWER_BREAKDOWN_EXPECT_MW)) \
	    --out $(POWER_BREAKDOWN_OUT)

# $(call refused,SELFTEST,FOLDER,CASE,SCRIPT ARGUMENTS,MESSAGE) runs a script on a bad input and wants its FAIL line
define refused
	@echo "$(1): $(3)"
	@if $(PYTHON) $(4) > $(2)/$(3).log 2>&1; then \
	    cat $(2)/$(3).log; echo "$(1): the script passed a bad input"; exit 1; fi
	@grep -q "FAIL .*$(5)" $(2)/$(3).log || { cat $(2)/$(3).log; echo "$(1): failed for another reason"; exit 1; }
	@grep "FAIL" $(2)/$(3).log
endef

# The breakdown must pass a small table that sums to 5.40 mW, and refuse it with a row removed, an unparsable
# row, an instance of no unit, a missing column, a repair buffer on a clock net of its layout, or a second lane's
# instance in a one-lane block
POWER_BREAKDOWN_BAD := $(CHECKS_DIR)/power_breakdown_selftest
power-breakdown-selftest:
	@mkdir -p $(POWER_BREAKDOWN_BAD)
	@printf '%s\t%s\t%s\t%s\t%s\t%s\n' instance cell internal_w switching_w leakage_w total_w \
	    'g_lane[0].u_zoom.phase_q' sg13g2_sdfrbpq_1 1.0e-3 0.5e-3 1.0e-7 1.5001e-3 \
	    clkbuf_leaf_0_clk sg13g2_buf_8 2.0e-3 1.0e-3 0 3.0e-3 \
	    rebuffer12 sg13g2_buf_1 1.0e-4 1.0e-4 0 2.0e-4 \
	    'g_lane[0].u_lane.u_frame_ping.u_macro' $(SRAM) 7.0e-4 0 0 7.0e-4 \
	    FILLER_0_0 sg13g2_fill_8 0 0 0 0 > $(POWER_BREAKDOWN_BAD)/good.tsv
	@printf '%s\n' 'VERSION 5.8 ;' 'DESIGN spd ;' 'NETS 3 ;' \
	    '    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;' \
	    '    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) ( g_lane\[0\].u_zoom.phase_q CLK ) + USE CLOCK ;' \
	    '    - net12 ( rebuffer12 X ) ( g_lane\[0\].u_zoom.phase_q D ) ;' 'END NETS' 'END DESIGN' \
	    > $(POWER_BREAKDOWN_BAD)/good.def
	@echo "power-breakdown-selftest: the good table"
	@$(PYTHON) scripts/power_breakdown.py $(POWER_BREAKDOWN_BAD)/good.tsv --def $(POWER_BREAKDOWN_BAD)/good.def \
	    --expect-mw 5.40 > $(POWER_BREAKDOWN_BAD)/good.log 2>&1 \
	    || { cat $(POWER_BREAKDOWN_BAD)/good.log; echo "power-breakdown-selftest: the good table was refused"; exit 1; }
	@grep "total matches" $(POWER_BREAKDOWN_BAD)/good.log
	@grep -v rebuffer12 $(POWER_BREAKDOWN_BAD)/good.tsv > $(POWER_BREAKDOWN_BAD)/row_removed.tsv
	$(call refused,power-breakdown-selftest,$(POWER_BREAKDOWN_BAD),row_removed,\
	    scripts/power_breakdown.py $(POWER_BREAKDOWN_BAD)/row_removed.tsv --expect-mw 5.40,not the expected 5.40 mW)
	@{ cat $(POWER_BREAKDOWN_BAD)/good.tsv; printf 'hold7\tsg13g2_buf_1\t1.0e-5\tn/a\t0\t1.0e-5\n'; } \
	    > $(POWER_BREAKDOWN_BAD)/unparsable.tsv
	$(call refused,power-breakdown-selftest,$(POWER_BREAKDOWN_BAD),unparsable,\
	    scripts/power_breakdown.py $(POWER_BREAKDOWN_BAD)/unparsable.tsv,line 7: unparsed row)
	@{ cat $(POWER_BREAKDOWN_BAD)/good.tsv; printf 'u_filter._1_\tsg13g2_nand2_1\t1.0e-5\t0\t0\t1.0e-5\n'; } \
	    > $(POWER_BREAKDOWN_BAD)/no_unit.tsv
	$(call refused,power-breakdown-selftest,$(POWER_BREAKDOWN_BAD),no_unit,\
	    scripts/power_breakdown.py $(POWER_BREAKDOWN_BAD)/no_unit.tsv,no unit rule matches instance u_filter._1_)
	@cut -f 1-4,6 $(POWER_BREAKDOWN_BAD)/good.tsv > $(POWER_BREAKDOWN_BAD)/no_leakage.tsv
	$(call refused,power-breakdown-selftest,$(POWER_BREAKDOWN_BAD),no_leakage,\
	    scripts/power_breakdown.py $(POWER_BREAKDOWN_BAD)/no_leakage.tsv,lacks the column(s) leakage_w)
	@sed 's/phase_q D ) ;/phase_q CLK ) + USE CLOCK ;/' $(POWER_BREAKDOWN_BAD)/good.def > $(POWER_BREAKDOWN_BAD)/repair_on_clock.def
	$(call refused,power-breakdown-selftest,$(POWER_BREAKDOWN_BAD),repair_on_clock,\
	    scripts/power_breakdown.py $(POWER_BREAKDOWN_BAD)/good.tsv --def $(POWER_BREAKDOWN_BAD)/repair_on_clock.def,1 buffer)
	@{ cat $(POWER_BREAKDOWN_BAD)/good.tsv; printf 'g_lane[1].u_lane.u_fft._5_\tsg13g2_nand2_1\t1.0e-5\t0\t0\t1.0e-5\n'; } \
	    > $(POWER_BREAKDOWN_BAD)/second_lane.tsv
	$(call refused,power-breakdown-selftest,$(POWER_BREAKDOWN_BAD),second_lane,\
	    scripts/power_breakdown.py $(POWER_BREAKDOWN_BAD)/second_lane.tsv --lanes 1,no unit rule matches instance g_lane\[1\])
	@echo "power-breakdown-selftest: refused as expected"

# Rising edges at the flops' clock pins against those of their clock port, by unit, in the workload dump of make power
CLOCK_EDGES_VCD     ?= $(CHECKS_DIR)/power/workload.vcd
CLOCK_EDGES_WORKERS ?= 4
CLOCK_EDGES_OUT     ?= $(CHECKS_DIR)/clock_edges.rst
clock-edges:
	$(PYTHON) scripts/clock_edges.py $(CLOCK_EDGES_VCD) --top $(TOP) --workers $(CLOCK_EDGES_WORKERS) --out $(CLOCK_EDGES_OUT)

# The count must give 50% to a flop whose gate opens for two of four edges, and refuse a dump without its
# window's end and a dump where a clock pin goes unknown
CLOCK_EDGES_BAD  := $(CHECKS_DIR)/clock_edges_selftest
CLOCK_EDGES_CASE := tests/cases/power/clock_edges
clock-edges-selftest:
	@mkdir -p $(CLOCK_EDGES_BAD)
	@echo "clock-edges-selftest: three flops, one of them gated for two of four edges"
	@$(PYTHON) scripts/clock_edges.py $(CLOCK_EDGES_CASE).vcd --netlist $(CLOCK_EDGES_CASE).v \
	    > $(CLOCK_EDGES_BAD)/good.log 2>&1 || { cat $(CLOCK_EDGES_BAD)/good.log; exit 1; }
	@grep -E -q "^lane 0 FFT +clk +1 +50.0 +50.0 " $(CLOCK_EDGES_BAD)/good.log \
	    && grep -E -q "^all flops +cfg_clk clk +3 +80.0 +20.0 " $(CLOCK_EDGES_BAD)/good.log \
	    || { cat $(CLOCK_EDGES_BAD)/good.log; echo "clock-edges-selftest: wrong count"; exit 1; }
	@grep -E "^(lane 0 FFT|all flops) " $(CLOCK_EDGES_BAD)/good.log
	@sed '/^1($$/d' $(CLOCK_EDGES_CASE).vcd > $(CLOCK_EDGES_BAD)/no_end.vcd
	$(call refused,clock-edges-selftest,$(CLOCK_EDGES_BAD),no_end,\
	    scripts/clock_edges.py $(CLOCK_EDGES_BAD)/no_end.vcd --netlist $(CLOCK_EDGES_CASE).v,ends before its window)
	@sed '0,/^1%$$/s//x%/' $(CLOCK_EDGES_CASE).vcd > $(CLOCK_EDGES_BAD)/unknown_clock.vcd
	$(call refused,clock-edges-selftest,$(CLOCK_EDGES_BAD),unknown_clock,\
	    scripts/clock_edges.py $(CLOCK_EDGES_BAD)/unknown_clock.vcd --netlist $(CLOCK_EDGES_CASE).v,goes unknown 1 times)
	@echo "clock-edges-selftest: refused as expected"

# Every spare flop's reset must trace back to the synchronized core reset
.PHONY: spare-resets spare-resets-selftest
spare-resets:
	$(PYTHON) scripts/spare_resets.py $(FINAL_DIR)/$(TOP).def

# The check must refuse the final layout with one spare flop's reset moved onto a tie-high net
SPARE_RESETS_BAD := $(CHECKS_DIR)/spare_resets_selftest
spare-resets-selftest:
	@mkdir -p $(SPARE_RESETS_BAD)
	@$(PYTHON) scripts/spare_resets.py $(FINAL_DIR)/$(TOP).def --write-bad $(SPARE_RESETS_BAD)/tied.def
	$(call refused,spare-resets-selftest,$(SPARE_RESETS_BAD),tied,\
	    scripts/spare_resets.py $(SPARE_RESETS_BAD)/tied.def,spare flops do not take the synchronized core reset)
	@echo "spare-resets-selftest: refused as expected"

# Top level of the one-lane block, generated from rtl/spd.sv
ONE_LANE_TOP     := $(PYTHON) scripts/one_lane_top.py --source rtl/spd.sv
ONE_LANE_TOP_BAD := $(CHECKS_DIR)/one_lane_top_selftest
.PHONY: one-lane-top one-lane-top-check one-lane-top-selftest
one-lane-top:
	$(ONE_LANE_TOP) --out rtl/spd_one_lane.sv

one-lane-top-check:
	$(ONE_LANE_TOP) --out rtl/spd_one_lane.sv --check

# The check must refuse a copy of the one-lane top with a line edited by hand
one-lane-top-selftest:
	@mkdir -p $(ONE_LANE_TOP_BAD)
	@sed 's/^\(\s*parameter int LANES = \)1/\12/' rtl/spd_one_lane.sv > $(ONE_LANE_TOP_BAD)/spd_one_lane.sv
	@! cmp -s rtl/spd_one_lane.sv $(ONE_LANE_TOP_BAD)/spd_one_lane.sv \
	    || { echo "one-lane-top-selftest: the lane count line was not found"; exit 1; }
	$(call refused,one-lane-top-selftest,$(ONE_LANE_TOP_BAD),hand_edited,\
	    scripts/one_lane_top.py --source rtl/spd.sv --out $(ONE_LANE_TOP_BAD)/spd_one_lane.sv --check,differs from a fresh copy)
	@echo "one-lane-top-selftest: refused as expected"
