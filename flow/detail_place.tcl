# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT).odb
read_constraints $::env(SPD_SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Add the spare cells among their units
source [file join [file dirname [info script]] spares.tcl]

# Repair slew, load and fanout, then setup, and legalize
# Global placement leaves the netlist as synthesized, so this is the first timing repair.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# Report placed timing at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
set report $::env(STAGE_OUTPUT)_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_design_area >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
