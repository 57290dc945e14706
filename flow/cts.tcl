# Clock tree

source [file join [file dirname [info script]] backend_settings.tcl]
set_thread_count $backend_threads
set ::clock_tree_built 0
read_backend_design
set block [ord::get_db_block]
set output $::env(STAGE_OUTPUT)

# Buffer the ports, where placement left any port meeting logic directly
# Sign-off wants a buffer between every switching port and the logic behind it.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set bare_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            incr bare_ports
            break
        }
    }
}
puts "cts: $bare_ports ports meet logic directly"
if {$bare_ports > 0} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer
    detailed_placement
}

# Place each clock gate at the centre of the registers it drives, where the block's settings ask for it
# Global placement leaves a gate by its enable logic, since the placer ignores the clock nets, so the gated
# net can run hundreds of microns to its registers. Gates of the SRAMs are left alone: the memory gates
# are hung on the lane's trunk below.
if {[info exists clock_gates_at_loads] && $clock_gates_at_loads} {
    # Gates nest up to four deep (lane, engine, unit and multiplier stage gates), and a master gate's loads
    # include the gates below it, so the moves repeat until no gate moves: each pass settles one more level.
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            lappend gates $inst
        }
    }
    set moved {}
    for {set pass 1} {$pass <= 8} {incr pass} {
        set changed 0
        foreach inst $gates {
            set sum_x 0
            set sum_y 0
            set loads 0
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                set load [$iterm getInst]
                if {$load eq $inst} {
                    continue
                }
                if {[[$load getMaster] isBlock]} {
                    set loads 0
                    break
                }
                set box [$load getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr loads
            }
            if {$loads > 0} {
                set x [expr {$sum_x / $loads}]
                set y [expr {$sum_y / $loads}]
                if {[$inst getLocation] ne [list $x $y]} {
                    $inst setLocation $x $y
                    incr changed
                }
                dict set moved [$inst getName] 1
            }
        }
        if {$changed == 0} {
            break
        }
    }
    if {$changed != 0} {
        error "cts: clock gates still moving after $pass passes"
    }
    set moved [dict size $moved]

    # Bring each gate's own enable cell beside it, where the block's settings ask for it
    # The enable's last cell stays where placement left it, by its inputs, and in the two-lane block an
    # sg13g2_nand4_1 then drove 400 um to its lane gate with a 1.4 ns slew (record 21). Only a cell of the
    # gate's own module, which holds no register, is moved, and only where it drives nothing but the gate.
    set enables 0
    if {[info exists enables_beside_gates($top)]} {
        foreach inst $gates {
            set net [[$inst findITerm GATE] getNet]
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            set module [regsub {u_cell$} [$inst getName] {}]
            if {$driver eq "" || $loads != 1 || [string first $module [$driver getName]] != 0} {
                continue
            }
            lassign [$inst getLocation] x y
            $driver setLocation $x $y
            incr enables
        }
    }
    detailed_placement
    puts "cts: placed $moved clock gates at the centre of their registers and $enables enable cells beside them"
}

# Build the trees below clk and cfg_clk
# The tree builder takes the lane, unit and SRAM gates as nodes of the tree and balances the branches behind
# them. The skew bound keeps it from spending skew on timing, which the port budgets cannot follow.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -sink_clustering_buffer $cts_leaf_buffer \
    -max_skew $cts_max_skew

# Clock the SRAMs early
# The tree builder balances each memory gate with the lane's flops, so an SRAM is clocked as late as the
# registers that capture its read word, and its 5.2 ns access leaves little of the period. Each memory gate
# is hung instead on the trunk of its lane's tree, the net of the buffer behind the lane gate, and drives its
# SRAM's two clock pins itself. The SRAM then clocks about 0.6 ns earlier at the slow corner: the read
# paths gain that time, the paths into the SRAM give it up from the slack of registers, and its data-input
# hold at the fast corner needs fewer delay cells. Placement is left as it is; the repair below times it.
proc hang_memory_gates_on_trunk {} {
    set block [ord::get_db_block]
    set moved 0
    set removed 0
    set gates {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^g_lane\[(\d+)\]\.u_lane\.g_memory_clock\[\d+\]\.u_memory_gate\.u_cell$} $name -> lane]} {
            lappend gates $inst $name $lane
        }
    }
    foreach {gate name lane} $gates {
        set lane_gate [$block findInst "g_lane\\\[$lane\\\].u_lane.u_lane_gate.u_cell"]
        if {$lane_gate eq "NULL"} {
            error "cts: no lane gate for $name"
        }
        # The trunk is the output of the one tree buffer that the lane gate drives
        set trunk_buffers {}
        foreach iterm [[[$lane_gate findITerm GCLK] getNet] getITerms] {
            set inst [$iterm getInst]
            if {$inst ne $lane_gate && [$iterm isInputSignal] && [[$inst getMaster] getName] in $::cts_buffers} {
                lappend trunk_buffers $inst
            }
        }
        if {[llength $trunk_buffers] != 1} {
            error "cts: the gate of lane $lane drives [llength $trunk_buffers] tree buffers, not one"
        }
        set trunk [[[lindex $trunk_buffers 0] findITerm X] getNet]
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $trunk
        incr moved
        # Take out the tree buffers between the gate and the SRAM's clock pins
        set gated [[$gate findITerm GCLK] getNet]
        foreach iterm [$gated getITerms] {
            set buffer [$iterm getInst]
            if {$buffer eq $gate || ![$iterm isInputSignal] || [[$buffer getMaster] getName] ni $::cts_buffers} {
                continue
            }
            set buffered [[$buffer findITerm X] getNet]
            foreach load [$buffered getITerms] {
                if {[$load getInst] ne $buffer} {
                    if {![[[$load getInst] getMaster] isBlock]} {
                        error "cts: the buffer behind $name also drives [[$load getInst] getName]"
                    }
                    $load disconnect
                    $load connect $gated
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffered
            incr removed
        }
    }
    set lanes [lsort -unique [lmap {gate name lane} $gates {set lane}]]
    if {$moved != 4 * [llength $lanes]} {
        error "cts: found $moved memory gates, not 4 in each of [llength $lanes] lanes"
    }
    puts "cts: hung $moved memory gates on their lane's trunk and took out $removed buffers behind them"

    # Keep each trunk within the library's fanout limit: where the tree builder left too many loads on it,
    # a buffer takes over the memory gates
    foreach lane $lanes {
        set trunk [[[$block findInst "g_lane\\\[$lane\\\].u_lane.g_memory_clock\\\[0\\\].u_memory_gate.u_cell"] findITerm CLK] getNet]
        set loads [expr {[llength [$trunk getITerms]] - 1}]
        if {$loads <= $::cts_cluster_size} {
            continue
        }
        set pins {}
        foreach iterm [$trunk getITerms] {
            if {[string match "*u_memory_gate*" [[$iterm getInst] getName]]} {
                lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
            }
        }
        insert_buffer -load_pins $pins -buffer_cell $::cts_mend_buffer -buffer_name lane${lane}_memory_trunk \
            -net_name lane${lane}_memory_trunk
        puts "cts: lane $lane's trunk had $loads loads, so a buffer now drives its [llength $pins] memory gates"
    }
}
hang_memory_gates_on_trunk

# Give a tree to every clock that the builder left bare
# A clock of a few registers may keep its port driving the sinks directly, and sign-off wants a built tree.
foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $cts_buffers} {
            set buffered 1
        }
    }
    if {!$buffered} {
        set name [get_name $clock]
        puts "cts: clock $name has no tree, adding a root buffer"
        insert_buffer -net [$net getName] -buffer_cell $cts_mend_buffer -buffer_name ${name}_root_buffer \
            -net_name ${name}_root
    }
}

# Time the propagated clocks with port budgets against the tree
set ::clock_tree_built 1
read_repair_constraints

# Size each lane trunk's driver for the load that the memory gates brought
# The tree builder sized the buffer behind each lane gate for its own branch. Hung on it, the four memory
# gates add wire to both SRAM columns of the lane, and in release 1.5 the two-lane block's lane 0 trunk
# was left on an sg13g2_buf_2 with a 0.73 ns slew, so every register of that lane came about 0.5 ns late
# (record 21). A larger driver also loads the lane gate, which clocks the engine gate and the deepest
# branches, so each driver takes the tree cell that gives the lane's latest register the earliest clock.
proc lane_trunks {} {
    set block [ord::get_db_block]
    set trunks {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^g_lane\[(\d+)\]\.u_lane\.g_memory_clock\[0\]\.u_memory_gate\.u_cell$} $name -> lane]} {
            foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend trunks $lane [$iterm getInst]
                }
            }
        }
    }
    return $trunks
}
proc latest_register {pins} {
    estimate_parasitics -placement
    set latest 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}
set register_clock_pins [all_registers -clock_pins]
foreach {lane driver} [lane_trunks] {
    set cell [[$driver getMaster] getName]
    if {$cell ni $cts_buffers} {
        error "cts: trunk driver [$driver getName] is $cell, not a tree cell"
    }
    set pins {}
    foreach pin $register_clock_pins {
        if {[string match "g_lane\\\[$lane\\\].*" [get_full_name $pin]]
            && [get_property [get_cells -of_objects $pin] ref_name] ne $macro_cell} {
            lappend pins $pin
        }
    }
    set best $cell
    set first_late [latest_register $pins]
    set best_late $first_late
    foreach candidate $cts_buffers {
        if {$candidate eq $cell} {
            continue
        }
        replace_cell [get_cells [$driver getName]] $candidate
        set late [latest_register $pins]
        if {$late < $best_late - 0.001} {
            set best $candidate
            set best_late $late
        }
    }
    replace_cell [get_cells [$driver getName]] $best
    puts [format "cts: lane %d trunk driver %s %s -> %s, latest of %d registers %.3f -> %.3f ns" \
              $lane [$driver getName] $cell $best [llength $pins] $first_late [latest_register $pins]]
}

# Take power out of the ungated tree where the block's settings ask for it
# The builder balances the free-running sinks against the gated branches with chains of light buffers,
# often of sg13g2_buf_8 or _16, and these clock in idle too. Each buffer before the gates takes the smallest
# tree cell that leaves every sink below it within the set bound of its arrival in the built tree and
# keeps its loads' slew within the builder's own limit, so the balance stays as built.
proc clock_cone {inst} {
    if {[info exists ::cone([$inst getName])]} {
        return $::cone([$inst getName])
    }
    set sinks {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst || ![$iterm isInputSignal]} {
                continue
            }
            set cell [[$load getMaster] getName]
            if {$cell ni $::cts_buffers} {
                lappend sinks [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
            }
            if {$cell in $::cts_buffers || $cell eq $::clock_gate_cell} {
                lappend sinks {*}[clock_cone $load]
            }
        }
    }
    set ::cone([$inst getName]) $sinks
    return $sinks
}
if {[info exists tree_power_bound($top)]} {
    set bound $tree_power_bound($top)
    estimate_parasitics -placement
    set ungated {}
    set front [list [[$block findBTerm clk] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [[$load getMaster] getName] in $cts_buffers} {
                    lappend ungated $load
                    lappend next [[$load findITerm X] getNet]
                }
            }
        }
        set front $next
    }
    set saved 0
    foreach buffer [lreverse $ungated] {
        set cell [[$buffer getMaster] getName]
        set size [lsearch $cts_buffers $cell]
        if {$size <= 0} {
            continue
        }
        set sinks [clock_cone $buffer]
        set before [lmap pin $sinks {get_property $pin arrival_max_rise}]
        set slew_limit $cts_power_slew
        foreach pin $sinks {
            set slew [get_property $pin slew_max]
            if {$slew > $slew_limit} {
                set slew_limit $slew
            }
        }
        set best $cell
        foreach candidate [lrange $cts_buffers 0 [expr {$size - 1}]] {
            replace_cell [get_cells [$buffer getName]] $candidate
            set fits 1
            foreach pin $sinks arrival $before {
                if {abs([get_property $pin arrival_max_rise] - $arrival) > $bound
                    || [get_property $pin slew_max] > $slew_limit} {
                    set fits 0
                    break
                }
            }
            if {$fits} {
                set best $candidate
                break
            }
        }
        replace_cell [get_cells [$buffer getName]] $best
        if {$best ne $cell} {
            incr saved
        }
    }
    puts "cts: $saved of [llength $ungated] buffers before the gates took a smaller cell, sinks within $bound ns"
}

# Report the tree before repair
estimate_parasitics -placement
report_corners ${output}_before_repair.rpt

# Repair limits, then setup and hold in every mode at both corners
repair_limits $slew_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report the repaired tree and timing
estimate_parasitics -placement
report_stage $output

write_db $output.odb
write_def $output.def
