# Trial global route of a placement

source [file join [file dirname [info script]] backend_settings.tcl]
set_thread_count $backend_threads
set ::clock_tree_built 0
read_backend_design
set output $::env(STAGE_OUTPUT)

# Route with the flow's layer derates, keeping the result where it overflows
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file ${output}_congestion.rpt -allow_congestion -verbose

# Report timing on the global routes, with ideal clocks
estimate_parasitics -global_routing
report_corners ${output}_corners.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > ${output}_timing.rpt
report_design_area

write_db $output.odb
write_def $output.def
