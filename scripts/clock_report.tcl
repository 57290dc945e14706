# Clock tree report

source [file join [file dirname [info script]] .. flow backend_settings.tcl]
set_thread_count [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 2}]
set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_DEF)
set out_dir $::env(CLOCK_OUT)
set clock_names {clk cfg_clk}
file mkdir $out_dir

# Pick the corner's libraries
# The typical libraries lie beside the slow ones.
switch $corner {
    slow {
        set corner_name slow_1p08V_125C
        set libs $slow_libs
    }
    fast {
        set corner_name fast_1p32V_m40C
        set libs $fast_libs
    }
    typ {
        set corner_name typ_1p20V_25C
        set libs [list [file join [file dirname [lindex $slow_libs 0]] sg13g2_stdcell_typ_1p20V_25C.lib] \
                      [file join [file dirname [lindex $slow_libs 1]] ${macro_cell}_typ_1p20V_25C.lib]]
    }
    default {
        puts "clock-report: FAIL unknown corner $corner"
        exit 1
    }
}
foreach input [concat [list $layout $::env(CLOCK_SDC) $tech_lef $cell_lef $macro_lef] $libs] {
    if {![file isfile $input]} {
        puts "clock-report: FAIL $input is missing"
        exit 1
    }
}

# Find the parasitics of a sign-off run on this same layout
set extraction $::env(CLOCK_EXTRACTION)
if {$extraction ni {signoff flow placement}} {
    puts "clock-report: FAIL CLOCK_EXTRACTION is $extraction, not signoff, flow or placement"
    exit 1
}
set spef ""
if {$extraction eq "signoff"} {
    set spef_time 0
    set run_defs [glob -nocomplain [file join $::env(CLOCK_SIGNOFF_RUNS) * layout final.def]]
    foreach run_def $run_defs {
        set candidate [file join [file dirname [file dirname $run_def]] parasitics $corner_name.spef]
        if {[file isfile $candidate] && ![catch {exec cmp -s $run_def $layout}]
            && [file mtime $candidate] > $spef_time} {
            set spef $candidate
            set spef_time [file mtime $candidate]
        }
    }
    if {$spef eq ""} {
        puts "clock-report: FAIL no sign-off extraction: none of the [llength $run_defs] runs in\
              $::env(CLOCK_SIGNOFF_RUNS) has layout/final.def equal to $layout and parasitics/$corner_name.spef"
        exit 1
    }
}

# Read the layout in functional mode with propagated clocks
puts "clock-report: $corner_name, layout $layout"
foreach lib $libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $layout
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
switch $extraction {
    signoff {
        set parasitics "signoff, the sign-off extraction $spef"
        read_spef $spef
    }
    flow {
        set spef [file join $out_dir $corner_name.spef]
        set parasitics "flow, extracted here with the flow's rules [file tail $rcx_rules] into $spef"
        source $rc_script
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $spef
        read_spef $spef
    }
    placement {
        set parasitics "placement, estimated here from the placement (estimate_parasitics -placement)"
        source $rc_script
        estimate_parasitics -placement
    }
}
puts "clock-report: parasitics $parasitics"

# Read the slew limits of every cell pin from the Liberty files
# A pin without its own max_transition takes its bus's, and else the library's default.
proc read_slew_limits {lib_file} {
    set stream [open $lib_file]
    set depth 0
    set groups {}
    set default ""
    set limits {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*time_unit\s*:\s*"?([^";]+)"?} $line -> unit] && [string trim $unit] ne "1ns"} {
            error "$lib_file has time unit $unit, not 1ns"
        }
        if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
            set default $value
        }
        if {[regexp {^\s*(cell|bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> kind name]} {
            set name [string trim $name]
            lappend groups [list $kind $name [expr {$depth + 1}]]
            if {$kind eq "cell"} {
                dict set limits $name "" ""
            }
        }
        if {[regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
            set cell ""
            set pin ""
            foreach group $groups {
                lassign $group kind name
                if {$kind eq "cell"} {
                    set cell $name
                } else {
                    set pin $name
                }
            }
            if {$cell ne "" && $pin ne ""} {
                dict set limits $cell $pin $value
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        while {[llength $groups] && [lindex $groups end 2] > $depth} {
            set groups [lrange $groups 0 end-1]
        }
    }
    close $stream
    dict for {cell pins} $limits {
        dict set limits $cell "" $default
    }
    return $limits
}
set cell_limits {}
foreach lib $libs {
    set cell_limits [dict merge $cell_limits [read_slew_limits $lib]]
}
set tightened ""
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
    set tightened $::env(CLOCK_SLEW_LIMIT)
    puts "clock-report: slew limit tightened to $tightened ns"
}
proc slew_limit {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    regsub {\[[0-9]+\]$} $port {} bus
    set limit ""
    foreach name [list $port $bus ""] {
        if {[dict exists $::cell_limits $cell $name] && [dict get $::cell_limits $cell $name] ne ""} {
            set limit [dict get $::cell_limits $cell $name]
            break
        }
    }
    if {$::tightened ne "" && ($limit eq "" || $::tightened < $limit)} {
        set limit $::tightened
    }
    return $limit
}

# Classify library cells once
set cell_kinds {}
proc cell_kind {cell} {
    set master [get_property $cell ref_name]
    if {![dict exists $::cell_kinds $master]} {
        set lib_cell [get_lib_cells $master]
        if {$master eq $::macro_cell} {
            set kind macro
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set kind buffer
        } else {
            set kind gate
        }
        dict set ::cell_kinds $master $kind
    }
    return [dict get $::cell_kinds $master]
}
proc carries {pin clock_name} {
    expr {$clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }]}
}
# The timer gives no net for a top-level port, so the port's net is found by name in the layout
proc loads {pin} {
    if {[get_property $pin is_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            return {}
        }
        set net [get_nets -quiet [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || $net eq "NULL"} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Check that both clocks exist and are propagated
set misses 0
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        puts "clock-report: FAIL no clock $name"
        exit 1
    }
    if {![get_property $clock is_propagated]} {
        puts "clock-report: FAIL clock $name is ideal"
        incr misses
    }
}

# Find register clock pins without a clock
set register_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $register_pins {
    if {![llength [get_property $pin clocks]]} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "clock-report: [llength $register_pins] register clock pins, [llength $unclocked] without a clock"
if {[llength $unclocked]} {
    incr misses
    foreach name [lrange $unclocked 0 9] {
        puts "clock-report: FAIL no propagated clock at $name"
    }
}

# Walk each tree from its port through buffers, clock gates and muxes to the clock pins
# A pin's late arrival of the rising source edge is its insertion delay, taken from the pin's rise or, behind
# an odd number of inverters, its fall. Each step adds the wire delay into a load pin and the delay of the cell
# it passes, counted as buffer or gate, and the gate level counts the clock gates passed.
proc arrival_of {pin inverted} {
    get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
}
proc slew_of {pin inverted} {
    get_property $pin [expr {$inverted ? "slew_max_fall" : "slew_max_rise"}]
}
set tree_pins {}
set tree_rows {}
set sink_rows {}
foreach name $clock_names {
    set clock [get_clocks $name]
    set port [lindex [get_property $clock sources] 0]
    set port_pin [[sta::top_instance] find_pin [get_full_name $port]]
    set port_delay [arrival_of $port_pin 0]
    set buffers($name) 0
    set gates($name) 0
    set tree_buffers($name,0) {}
    set tree_buffers($name,1) {}
    set reached {}
    set visited {}
    set front [list [list $port $port_delay 0 0 0 0.0 0.0 0.0 0 0 port]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item driver driver_arrival depth inverted level wire buffer gate buffer_count gate_count parent
            foreach pin [loads $driver] {
                if {![carries $pin $name]} {
                    continue
                }
                dict set tree_pins [get_full_name $pin] $pin
                set cell [get_cells -of_objects $pin]
                set kind [cell_kind $cell]
                set arrival [arrival_of $pin $inverted]
                set wire_in [expr {$arrival - $driver_arrival}]
                if {$kind eq "macro" || [get_property $pin is_register_clock]} {
                    dict set reached [get_full_name $pin] [list $arrival $depth]
                    lappend sink_rows [list $name [get_full_name $pin] [get_property $cell ref_name] $kind $arrival \
                        [slew_of $pin $inverted] $level $depth $port_delay [expr {$wire + $wire_in}] $buffer $gate \
                        $buffer_count $gate_count $parent $wire_in]
                    continue
                }
                set cell_name [get_full_name $cell]
                if {[dict exists $visited $cell_name]} {
                    continue
                }
                dict set visited $cell_name 1
                set outputs [get_pins -of_objects $cell -filter "direction == output"]
                set passed 0
                foreach output $outputs {
                    if {[carries $output $name]} {
                        dict set tree_pins [get_full_name $output] $output
                        set flip [expr {$inverted ^ ($kind eq "buffer"
                            && [get_property [get_lib_cells [get_property $cell ref_name]] is_inverter])}]
                        set output_arrival [arrival_of $output $flip]
                        set delay [expr {$output_arrival - $arrival}]
                        set is_buffer [expr {$kind eq "buffer"}]
                        set fanout [llength [loads $output]]
                        lappend tree_rows [list $name $cell_name [get_property $cell ref_name] $kind $level $parent \
                            $wire_in $delay $output_arrival [slew_of $output $flip] $fanout]
                        lappend next [list $output $output_arrival [expr {$depth + 1}] $flip \
                            [expr {$level + !$is_buffer}] [expr {$wire + $wire_in}] \
                            [expr {$buffer + ($is_buffer ? $delay : 0.0)}] [expr {$gate + ($is_buffer ? 0.0 : $delay)}] \
                            [expr {$buffer_count + $is_buffer}] [expr {$gate_count + !$is_buffer}] $cell_name]
                        set passed 1
                    }
                }
                if {$passed && $kind eq "buffer"} {
                    incr buffers($name)
                    lappend tree_buffers($name,[expr {$level > 0}]) $cell
                } elseif {$passed} {
                    incr gates($name)
                }
            }
        }
        set front $next
    }
    set reached_all($name) $reached

    # Split the sinks into registers and memories
    set register_arrivals {}
    set register_levels {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set pin_name [get_full_name $pin]
        if {[cell_kind [get_cells -of_objects $pin]] eq "macro"} {
            continue
        }
        if {![dict exists $reached $pin_name]} {
            puts "clock-report: FAIL $pin_name has $name but the tree walk did not reach it"
            incr misses
            continue
        }
        lassign [dict get $reached $pin_name] arrival depth
        lappend register_arrivals $arrival
        lappend register_levels $depth
    }
    set count($name) [llength $register_arrivals]
    if {$count($name) == 0} {
        puts "clock-report: FAIL clock $name reaches no register"
        exit 1
    }
    set latency_min($name) [tcl::mathfunc::min {*}$register_arrivals]
    set latency_max($name) [tcl::mathfunc::max {*}$register_arrivals]
    set latency_mean($name) [expr {[tcl::mathop::+ {*}$register_arrivals] / $count($name)}]
    set level_min($name) [tcl::mathfunc::min {*}$register_levels]
    set level_max($name) [tcl::mathfunc::max {*}$register_levels]
    puts [format "clock-report: %s reaches %d registers through %d buffers and %d gates" \
              $name $count($name) $buffers($name) $gates($name)]

    # Take the worst skew of timed paths, for setup and for hold
    foreach check {setup hold} {
        sta::redirect_string_begin
        sta::report_clk_skew [list $clock] [sta::scenes] $check 0 3
        set text [sta::redirect_string_end]
        set skew($name,$check) ""
        set skew_pins($name,$check) ""
        if {[regexp "(\[-0-9.\]+) $check skew" $text -> value]} {
            set skew($name,$check) $value
            regexp {source latency (\S+)} $text -> source_pin
            regexp {target latency (\S+)} $text -> target_pin
            set skew_pins($name,$check) "$source_pin to $target_pin"
        }
    }
}

# Compare each memory's clock with the clocks of the registers at its inputs and outputs
# The registers are the start points of the fan-in of every input but the clock and the end points of the
# fan-out of the read data, through any logic. Delay cells in the fan-in are counted up to the registers.
proc sink_arrival {pin} {
    set pin_name [get_full_name $pin]
    foreach name $::clock_names {
        if {[dict exists $::reached_all($name) $pin_name]} {
            return [lindex [dict get $::reached_all($name) $pin_name] 0]
        }
    }
    return [get_property $pin arrival_max_rise]
}
proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}
set delay_cell_pattern {^sg13g2_(dlygate|dlyhold)}
set memory_rows {}
set memory_pairs {}
set memory_delay_cells {}
foreach macro [get_cells -hier -filter "ref_name == $macro_cell"] {
    set memory [regsub {\.u_macro$} [get_full_name $macro] {}]
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    set macro_arrival [get_property $clock_pin arrival_max_rise]
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[string match A_* [get_property $pin lib_pin_name]] && ![get_property $pin is_clock]
            && [get_property $pin lib_pin_name] ne "A_CLK"} {
            lappend inputs $pin
        }
    }
    set row [list $memory $macro_arrival]
    foreach side {in out} {
        if {$side eq "in"} {
            set ends [get_fanin -to $inputs -flat -startpoints_only]
        } else {
            set ends [get_fanout -from [get_pins -of_objects $macro -filter "lib_pin_name =~ A_DOUT*"] \
                          -flat -endpoints_only]
        }
        set arrivals {}
        set others 0
        foreach end $ends {
            if {[sta::object_type $end] ne "Pin"} {
                incr others
                continue
            }
            set cell [get_cells -of_objects $end]
            if {[cell_kind $cell] eq "macro"} {
                incr others
                continue
            }
            set register_pin [expr {[get_property $end is_register_clock] ? $end : [register_clock_pin $cell]}]
            if {$register_pin eq ""} {
                incr others
                continue
            }
            set register_name [get_full_name $register_pin]
            if {[dict exists $arrivals $register_name]} {
                continue
            }
            set arrival [sink_arrival $register_pin]
            dict set arrivals $register_name $arrival
            lappend memory_pairs [list $memory $side $register_name $arrival [expr {$arrival - $macro_arrival}]]
        }
        if {[dict size $arrivals]} {
            set low [tcl::mathfunc::min {*}[dict values $arrivals]]
            set high [tcl::mathfunc::max {*}[dict values $arrivals]]
            lappend row [dict size $arrivals] $low $high [expr {$low - $macro_arrival}] [expr {$high - $macro_arrival}] $others
        } else {
            lappend row 0 "" "" "" "" $others
        }
    }
    set delay_cells 0
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
        if {[regexp $delay_cell_pattern [get_property $cell ref_name]]} {
            incr delay_cells
            dict set memory_delay_cells [get_full_name $cell] 1
        }
    }
    lappend row $delay_cells
    lappend memory_rows $row
}
set memory_rows [lsort -index 0 $memory_rows]
set block_delay_cells 0
foreach cell [get_cells -hier -filter "ref_name =~ sg13g2_dly*"] {
    if {[regexp $delay_cell_pattern [get_property $cell ref_name]]} {
        incr block_delay_cells
    }
}

# Check the slew at every pin of both trees against its Liberty limit
set worst_sink_slew 0.0
set worst_sink_pin ""
set over {}
set unlimited {}
dict for {pin_name pin} $tree_pins {
    set slew [get_property $pin slew_max]
    if {[get_property $pin direction] eq "input" && $slew > $worst_sink_slew
        && ([get_property $pin is_register_clock] || [cell_kind [get_cells -of_objects $pin]] eq "macro")} {
        set worst_sink_slew $slew
        set worst_sink_pin $pin_name
    }
    set limit [slew_limit $pin]
    if {$limit eq ""} {
        lappend unlimited $pin_name
        continue
    }
    if {$slew > $limit} {
        lappend over [format "%s %.3f ns over its limit %.3f ns" $pin_name $slew $limit]
    }
}
puts "clock-report: [dict size $tree_pins] clock-tree pins checked for slew"
if {[llength $unlimited]} {
    incr misses
    puts "clock-report: FAIL [llength $unlimited] clock-tree pins without a Liberty slew limit, such as [lindex $unlimited 0]"
}
if {[llength $over]} {
    incr misses
    foreach line [lrange $over 0 9] {
        puts "clock-report: FAIL slew at $line"
    }
}

# Sum the power of the clk tree buffers before and behind the clock gates at the typical corner
# The timer gives every clock net the activity of its clock, so the gated part is taken at full activity.
if {$corner eq "typ"} {
    set scene [sta::cmd_scene]
    foreach part {0 1} {
        set types {}
        set power($part) {0.0 0.0 0.0 0.0}
        foreach cell $tree_buffers(clk,$part) {
            dict incr types [get_property $cell ref_name]
            set power($part) [lmap sum $power($part) value [sta::instance_power $cell $scene] {
                expr {$sum + $value}
            }]
        }
        set buffer_types($part) [lsort -stride 2 -index 0 $types]
    }
    set free_running 0
    foreach row $sink_rows {
        lassign $row name pin_name cell_type kind arrival slew level
        if {$name eq "clk" && $kind ne "macro" && $level == 0} {
            incr free_running
        }
    }
    set period [get_property [get_clocks clk] period]
}

# Write the sinks and tree cells for the tables by gate level, unit and lane
set stream [open [file join $out_dir ${corner_name}_sinks.tsv] w]
puts $stream [join {clock pin cell kind arrival slew gate_level levels port_delay wire_delay buffer_delay gate_delay
    buffers gates driver wire_in} "\t"]
foreach row $sink_rows {
    puts $stream [join $row "\t"]
}
close $stream
set stream [open [file join $out_dir ${corner_name}_tree.tsv] w]
puts $stream [join {clock instance cell kind gate_level parent wire_in delay arrival slew fanout} "\t"]
foreach row $tree_rows {
    puts $stream [join $row "\t"]
}
close $stream
set stream [open [file join $out_dir ${corner_name}_memory_registers.tsv] w]
puts $stream [join {memory side register arrival offset} "\t"]
foreach row $memory_pairs {
    puts $stream [join $row "\t"]
}
close $stream

# Write the table
set lines {}
lappend lines "Clock tree of $corner_name, mode func, propagated clocks"
lappend lines "layout     $layout"
lappend lines "parasitics $parasitics"
lappend lines "Arrivals are late arrivals of the rising source edge with the 5% derate, in ns. The skews are those"
lappend lines "of report_clock_skew, with uncertainty and CRPR. Levels count the cells between port and register."
lappend lines ""
lappend lines [format "%-8s %9s %7s %7s %7s %7s %10s %10s %8s %6s %7s" \
                   clock registers min mean max spread "setup skew" "hold skew" buffers gates levels]
foreach name $clock_names {
    lappend lines [format "%-8s %9d %7.3f %7.3f %7.3f %7.3f %10s %10s %8d %6d %7s" $name $count($name) \
                       $latency_min($name) $latency_mean($name) $latency_max($name) \
                       [expr {$latency_max($name) - $latency_min($name)}] $skew($name,setup) $skew($name,hold) \
                       $buffers($name) $gates($name) "$level_min($name)-$level_max($name)"]
}
foreach name $clock_names {
    foreach check {setup hold} {
        lappend lines "$name worst $check skew: $skew_pins($name,$check)"
    }
}
lappend lines "report_clock_skew gives only the worst path of each clock and check, so no further paths are listed."
lappend lines ""
lappend lines "Memory clock offsets. The input registers start the fan-in of every input but A_CLK, and the output"
lappend lines "registers end the fan-out of A_DOUT, through any logic (get_fanin and get_fanout, -flat). Offsets are"
lappend lines "register arrival minus A_CLK arrival. Other counts ports and SRAMs at those ends, and delay counts the"
lappend lines "cells sg13g2_dlygate* and sg13g2_dlyhold* in the fan-in of the inputs."
lappend lines ""
set heading [format "%-30s %7s | %5s %7s %7s %8s %8s %5s | %5s %7s %7s %8s %8s %5s | %5s" memory A_CLK \
                 inputs min max early late other outputs min max early late other delay]
lappend lines $heading
foreach row $memory_rows {
    set fields [list [lindex $row 0] [format %7.3f [lindex $row 1]]]
    foreach start {2 8} {
        lassign [lrange $row $start [expr {$start + 5}]] registers low high early late others
        if {$registers} {
            lappend fields [format "%5d %7.3f %7.3f %+8.3f %+8.3f %5d" $registers $low $high $early $late $others]
        } else {
            lappend fields [format "%5d %7s %7s %8s %8s %5d" 0 - - - - $others]
        }
    }
    lappend fields [format %5d [lindex $row end]]
    lappend lines [format "%-30s %s | %s | %s | %s" {*}$fields]
}
lappend lines "[dict size $memory_delay_cells] delay cells in the fan-in of the memory inputs,\
               $block_delay_cells in the block"
if {$corner eq "typ"} {
    lappend lines ""
    lappend lines [format "Tree buffers of clk at %s and %.3f ns. The power is computed from the clock's activity in the" \
                       $corner_name $period]
    lappend lines "SDC, so the gated part is taken at full clock activity, an upper bound with every gate open."
    lappend lines ""
    lappend lines [format "%-36s %7s %9s %9s %9s %9s" part buffers "internal" "switching" leakage total]
    foreach part {0 1} label {"before the gates (ungated)" "behind a gate, at full activity"} {
        lappend lines [format "%-36s %7d %9.4f %9.4f %9.4f %9.4f mW" $label [llength $tree_buffers(clk,$part)] \
                           {*}[lmap value $power($part) { expr {1e3 * $value} }]]
    }
    foreach part {0 1} label {ungated gated} {
        lappend lines "$label buffers by cell: [join [lmap {type number} $buffer_types($part) { list $type $number }] {, }]"
    }
    lappend lines "$free_running registers of clk are free-running (gate level 0)"
    lappend lines ""
    lappend lines [format "worst register or memory clock-pin slew %.3f ns at %s, margin %.3f ns to 0.150 ns" \
                       $worst_sink_slew $worst_sink_pin [expr {0.150 - $worst_sink_slew}]]
    lappend lines "0.150 ns is sign-off's clock-pin slew limit at typical, and sign-off's clocks and electrical checks"
    lappend lines "judge slew and fanout."
}
if {$tightened ne ""} {
    lappend lines "slew limits tightened to $tightened ns"
}
lappend lines "[llength $over] clock-tree pins over their Liberty slew limit, [llength $unclocked] register clock pins without a clock"
lappend lines [expr {$misses ? "clock-report $corner_name: FAIL" : "clock-report $corner_name: PASS"}]
set report [open [file join $out_dir $corner_name.txt] w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {$misses} {
    exit 1
}
