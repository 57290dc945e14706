# Clock gating checks of the lane engine's gates

source [file join [file dirname [info script]] .. flow backend_settings.tcl]
set_thread_count 2
set mode $::env(GATE_CHECK_MODE)
set corner $::env(GATE_CHECK_CORNER)
set layout $::env(GATE_CHECK_DEF)
set spef $::env(GATE_CHECK_SPEF)
set out $::env(GATE_CHECK_OUT)
set gate_pattern {g_lane\[\d+\]\.u_lane\.(u_fft_gate|u_accum_gate|u_test_gate|u_cmul\.u_stage[12]_gate)\.u_cell$}

switch $corner {
    slow {
        set libs $slow_libs
        set check max
    }
    fast {
        set libs $fast_libs
        set check min
    }
    default {
        puts "gate-checks: FAIL unknown corner $corner"
        exit 1
    }
}
foreach input [concat [list $layout $spef constraints/spd_$mode.sdc] $libs] {
    if {![file isfile $input]} {
        puts "gate-checks: FAIL $input is missing"
        exit 1
    }
}

# Read the routed layout with the sign-off run's extraction of it
foreach lib $libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $layout
set ::clock_tree_built 1
read_sdc constraints/spd_$mode.sdc
read_spef $spef

# Find the gates
set gates {}
foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    if {[regexp $gate_pattern $name]} {
        lappend gates $name
    }
}
if {[llength $gates] == 0} {
    puts "gate-checks: FAIL no lane engine gate found in $layout"
    exit 1
}

# Report the worst path into each gate's enable pin
set lines {}
set failed 0
foreach name [lsort $gates] {
    set pin [get_pins $name/GATE]
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $check -digits 3
    set path [sta::redirect_string_end]
    set slack ""
    set start ""
    regexp {Startpoint: (\S+)} $path -> start
    regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack
    if {$slack eq "" || $start eq ""} {
        puts "gate-checks: FAIL no $check path found into $name/GATE"
        set failed 1
        continue
    }
    if {$slack < 0} {
        set failed 1
    }
    lappend lines [format "%-12s %-8s %-4s %8.3f  %s  from  %s" $mode $corner $check $slack $name $start]
}
set stream [open $out w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$failed} {
    puts "gate-checks: FAIL"
    exit 1
}
puts "gate-checks: [llength $lines] gates, all met"
