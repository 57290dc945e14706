# Synthesis of spd with gatesyn

set top       $::env(SYNTH_TOP)
set file_list $::env(SYNTH_FILE_LIST)
set sdc       $::env(SYNTH_SDC)
set out       $::env(SYNTH_OUT)
set threads   $::env(SYNTH_THREADS)

set_thread_count [expr {min($threads, 8)}]

# Read the slow corner, macros last so that the cells set the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Bar pads, physical-only cells, latches, delay cells and all flops but sg13g2_dfrbpq_1.
# The scan swap after the floorplan then has one flop kind to replace, by sg13g2_sdfrbpq_1.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_decap_*
    sg13g2_fill_*
    sg13g2_antennanp
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dfrbp_* sg13g2_dfrbpq_2
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate4sd*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Read the wires of the process
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# Keep every register under its source name and polarity, for the equivalence check and the sign-off rtl check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL from the file list, one path a line
set channel [open $file_list]
set sources {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $channel

# Keep every module, so that the flat netlist names each cell by its module's path (g_lane[0].u_lane.u_fft._123_)
# and placement can guide the cells by unit. Logic is optimized across the borders inside a unit, while the
# units named here keep theirs, so that no cell of one unit also serves another.
set_keep_hierarchy -all -across spd_lane spd_zoom spd_input spd_records spd_mbist spd_sequencer spd_regfile spd_cfg_port

read_rtl -top $top {*}$sources
link_design

# Keep the clock gates and clock muxes that the RTL instantiates, also where an enable is constant
set clock_cells [get_cells -quiet -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2} *u_cell]
puts "synth: keeping [llength $clock_cells] clock gates and clock muxes"
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

# Read the functional constraints; the port budgets come from the sign-off helper
# The units kept above name their cells with a slash here (u_cfg_port/held_we), while the constraints use
# the flat names of the written netlist that layout and sign-off read. The register port's clock mux arc
# and the crossing bounds therefore match nothing (SDC-002 at spd_common.sdc lines 9, 84 and 91), and
# synthesis times those crossings at the nearest edges of clk and cfg_clk, tighter than the bounds. That
# can cost a little area in the held words' decode, never timing, and it leaves the netlist of release 1.3
# as it is. Layout and sign-off apply the bounds.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# Build for a late derate of 10%, twice that of the layout, so placement and repair start with some room.
# It costs about 0.3% of area on the trial netlist.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/stages

# Write the netlist and its reports
write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_results
