# Back-end settings for spd

source [file join [file dirname [info script]] settings.tcl]

# Runs
# The thread count stays fixed, so that a rerun of a stage gives the same layout.
set backend_threads 8

# Modes and corners: every mode at slow and fast, as sign-off times them
# The SDC of each mode lies beside the functional one (SPD_SDC) and is named after the mode.
set modes {func shift mbist capture}
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/${macro_cell}_fast_1p32V_m55C.lib]
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

# Clock tree
# The library's fanout limit of 8 holds on clock nets too, so no cluster may exceed it.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
# Diameter and leaf cell from make clock-cluster: the smallest leaf that keeps the far sink's slew 15% inside
# its limit, at the widest cluster where it still does and whose spread stays within a quarter of the skew bound
set cts_cluster_diameter 160
set cts_leaf_buffer sg13g2_buf_4
set cts_max_skew 0.15
set cts_mend_buffer sg13g2_buf_4
# The tree's upper nets run up to 2 mm from the west clock port to the lane engines. On Metal2 and Metal3
# (2.5 ohm/um in the kit's clock estimate) their RC set the depth of the tree and the number of its buffers,
# so the nets above the leaves are routed, and estimated, on Metal4 and Metal5 (0.63 and 0.68 ohm/um) in
# both blocks.
set clock_layers(spd) {Metal4 Metal5}
set clock_layers(spd_one_lane) {Metal4 Metal5}
# The buffers before the gates are sized down wherever every sink below keeps its arrival within 10 ps and
# its slew within the builder's aim, in both blocks. In the two-lane block each gate's enable cell also
# moves beside its gate; in the one-lane block that move raised the workload power by 0.12 mW.
set enables_beside_gates(spd) 1
set tree_power_bound(spd) 0.010
set tree_power_bound(spd_one_lane) 0.010
set cts_power_slew 0.150
# Each clock gate stands at the centre of its registers in both blocks (the one-lane block's record gave
# +0.30 ns of setup at 6.66 ns from it), a master gate at the centre of the gates and registers below it
set clock_gates_at_loads 1
set clock_gate_cell sg13g2_slgcp_1

# Ports
set port_buffer sg13g2_buf_4

# Timing repair
# Slew and load keep a margin, since extraction at sign-off reads some nets heavier than the estimates.
# Hold into the SRAMs needs a wider margin than elsewhere, so their clock pins get the difference as extra
# hold uncertainty during repair, and the repair puts delay cells on their input nets.
set setup_margin 0.0
set hold_margin 0.03
set hold_uncertainty 0.05
set sram_hold_margin 0.1
set sram_clock_pins {A_CLK A_BIST_CLK}
set slew_margin 15
set cap_margin 10
set mode_ports {scan_en test_mode mbist_en}

# ECO on extracted parasitics
# The ECO times the routed layout on an OpenROAD extraction of its DEF, made as sign-off makes its own, since the
# router's extractor read 0.48 ns more setup slack than sign-off on the first 150 MHz layout (0.651 against
# 0.174 ns). On the equal extraction the two agree within 0.01 ns, and the margins below are kept in hand.
set eco_setup_margin 0.1
set eco_slew_margin 20
set eco_cap_margin 15

# Global route
# Metal5 is the top signal layer, so no signal via lands on it from above, and it is the only horizontal
# layer over the SRAMs: the lane channels overflowed on it at 0.15, so it keeps a small derate.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.05}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed route
set route_time_limit 10800
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final layout
set kit_cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/${macro_cell}.gds
set layer_map $platform_dir/sg13g2.map

# Read the design of the stage before, timed in every mode at both corners
# Set ::clock_tree_built first, as the SDC then counts port budgets from the tree. The functional mode
# keeps the corner names as its scenes, the others get scenes named mode_corner. The SDC is read again
# once every mode has its scenes, since the port budgets are taken from the arrivals in each scene.
proc read_backend_design {} {
    define_corners slow fast
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::macro_lef
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $::env(STAGE_INPUT).odb
    read_repair_constraints
    foreach mode [lrange $::modes 1 end] {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    read_repair_constraints
    source $::rc_script
    set_dont_use $::dont_use
    if {[info exists ::clock_layers($::top)]} {
        set_wire_rc -clock -layers $::clock_layers($::top)
        set_routing_layers -signal $::signal_layer_min-$::signal_layer_max -clock [join $::clock_layers($::top) -]
    } else {
        set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
    }
}

# Read the SDC of every mode, then the SRAM hold margin of repair, or with plain the SDC's own uncertainty
proc read_repair_constraints {{plain 0}} {
    set sdc_dir [file dirname $::env(SPD_SDC)]
    foreach mode $::modes {
        read_sdc -mode $mode [file join $sdc_dir spd_$mode.sdc]
        set_mode $mode
        set uncertainty [expr {$plain ? $::hold_uncertainty : $::hold_uncertainty + $::sram_hold_margin - $::hold_margin}]
        foreach pin $::sram_clock_pins {
            set_clock_uncertainty -hold $uncertainty [get_pins -of_objects [get_cells -hier *u_macro] -filter "name == $pin"]
        }
    }
    set_mode [lindex $::modes 0]
}

# Repair slew, load and fanout with the mode ports free
# Every mode holds scan_en and test_mode constant, and the timer gives a net that they hold no slew, so
# the long scan_en nets into the clock gates would keep slews that sign-off counts.
proc repair_limits {slew_margin cap_margin} {
    set_mode [lindex $::modes 0]
    unset_case_analysis [get_ports $::mode_ports]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    read_repair_constraints
}

# Report setup and hold in each scene, to the log and a file
proc report_corners {file} {
    set report [open $file w]
    foreach scene [sta::scenes] {
        foreach {check kind} {max setup min hold} {
            set line [format "%s %s: worst %.3f ns, total %.3f ns" [$scene name] $kind \
                [expr {1e9 * [sta::worst_slack_scene $scene $check]}] \
                [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
            puts $line
            puts $report $line
        }
    }
    close $report
}

# Report a finished stage against the constraints as sign-off reads them, without the margins of repair
proc report_stage {output} {
    read_repair_constraints 1
    foreach corner {slow fast} {
        report_clock_skew -scenes $corner -digits 3
        report_clock_latency -scenes $corner -digits 3 > ${output}_latency_$corner.rpt
    }
    report_corners ${output}_corners.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 > ${output}_timing.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 >> ${output}_timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > ${output}_limits.rpt
    report_design_area
}
