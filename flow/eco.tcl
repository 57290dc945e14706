# Timing ECO on the routed layout

source [file join [file dirname [info script]] backend_settings.tcl]
set_thread_count $backend_threads
set ::clock_tree_built 1
read_backend_design
set block [ord::get_db_block]
set output $::env(STAGE_OUTPUT)

# Time the routed layout, on a sign-off run's parasitics of this same layout where ECO_SPEF_DIR names them
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach scene [sta::scenes] {
        set corner [lindex [split [$scene name] _] end]
        read_spef -corner [$scene name] [glob $::env(ECO_SPEF_DIR)/*${corner}_*.spef]
    }
    puts "eco: parasitics of $::env(ECO_SPEF_DIR)"
} else {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
}
report_corners ${output}_before.rpt

# Note each cell's master and place, and the nets of each cell
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
save_snapshot routed

# Repair load, slew, setup and hold, then legalize with the standing cells locked
# Only new and resized cells are legalized, so the wires of all other nets stay as routed. The cells are
# locked only around the legalization, since the repair leaves a locked cell at its size.
remove_fillers
global_route -start_incremental
repair_limits $eco_slew_margin $eco_cap_margin

# Put a strong buffer behind each weak buffer that an SRAM output drives across a long span
# The SRAM's output pins take only a small load, so repair keeps their first buffer weak and cannot size
# it up, and a capture register placed far away then misses setup behind it.
set eco_weak_buffers {sg13g2_buf_1 sg13g2_buf_2}
set eco_memory_buffer sg13g2_buf_4
set eco_memory_span 150
set dbu [$block getDbUnitsPerMicron]
set strengthened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $eco_weak_buffers} {
        continue
    }
    set from_memory 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set from_memory 1
        }
    }
    set out [[$inst findITerm X] getNet]
    if {!$from_memory || $out eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$out getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $eco_memory_span} {
        lassign [$inst getLocation] x y
        insert_buffer -net [$out getName] -buffer_cell $eco_memory_buffer -location [list [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]] -buffer_name memory_drive -net_name memory_drive
        incr strengthened
    }
}
puts "eco: $strengthened weak buffers behind SRAM outputs get a strong buffer"

repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $name
    }
}
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Find every net whose pins were added, removed, resized or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne $now} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    if {[dict exists $before $name]} {
        dict unset before $name
    }
}
dict for {name record} $before {
    if {![string match FILLER_* $name]} {
        foreach net [lindex $record 2] {
            dict set touched $net 1
        }
    }
}

# Pass the layout through when the repair changed nothing
if {[dict size $touched] == 0} {
    puts "eco: timing and limits keep their margins, the layout passes unchanged"
    restore_snapshot routed
    write_db $output.odb
    write_def $output.def
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    report_stage $output
    exit
}

# Clear the wires of the touched nets and route them again
set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: [dict size $touched] nets touched, wires of $cleared cleared"
global_route -end_incremental
detailed_route -output_drc ${output}_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Cure antennas on the new wires, then fill the rows again
if {[check_antennas] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc ${output}_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
filler_placement $filler_cells
global_connect
check_placement
puts "eco: [check_antennas] antenna violations"

write_db $output.odb
write_def $output.def

# Report the repaired layout
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage $output
