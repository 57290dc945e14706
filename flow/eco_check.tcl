# Timing and limits of the metal-only change, on an extraction made as sign-off makes it

source [file join [file dirname [info script]] backend_settings.tcl]
set_thread_count $backend_threads
set ::clock_tree_built 1
read_backend_design
read_repair_constraints 1
foreach scene [sta::scenes] {
    set corner [lindex [split [$scene name] _] end]
    read_spef -corner [$scene name] [glob $::env(ECO_SPEF_DIR)/*${corner}_*.spef]
}
set output $::env(STAGE_OUTPUT)

# Report the worst setup and hold through the patch's nets in every scene
set patch_nets [get_nets eco_*]
set report [open ${output}_patch.rpt w]
set worst 1e9
foreach scene [sta::scenes] {
    foreach {check kind} {max setup min hold} {
        set paths [find_timing_paths -through $patch_nets -path_delay $check -scenes $scene -group_path_count 1]
        if {[llength $paths] == 0} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set worst [expr {min($worst, $slack)}]
        set line [format "eco_check: patch %s %s: worst %.3f ns" [$scene name] $kind $slack]
        puts $line
        puts $report $line
    }
}
report_checks -through $patch_nets -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> ${output}_patch.rpt
report_checks -through $patch_nets -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> ${output}_patch.rpt
close $report

# Report every scene, and the slew, load and fanout limits of the whole layout
report_corners ${output}_corners.rpt
# Count the violations at the pins of the cells that the change uses or drives from, the frozen drivers of
# its nets among them. The SRAMs' output pins carry a load limit of zero in their Liberty views, which every
# layout breaks and sign-off does not judge, so the rest of the layout is reported but not counted here.
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${output}_limits.rpt
set cells {}
foreach net $patch_nets {
    foreach pin [get_pins -quiet -of_objects $net] {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set violations 0
set limits [open ${output}_limits.rpt]
foreach line [split [read $limits] "\n"] {
    if {[string match "*VIOLATED*" $line]} {
        set cell [file dirname [lindex $line 0]]
        if {[dict exists $cells $cell]} {
            incr violations
            puts "eco_check: $line"
        }
    }
}
close $limits
puts "eco_check: $violations slew, load or fanout violations at the change's cells"

if {$worst < 0 || $violations > 0} {
    error "eco_check: the change misses timing through its nets (worst [format %.3f $worst] ns) or breaks $violations limits"
}
puts "eco_check: the change meets timing and limits, worst patch slack [format %.3f $worst] ns"

write_db $output.odb
write_def $output.def
