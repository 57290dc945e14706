# Spare cells

# Plan: about 1% of the placed cells, in groups spread over every unit
# Each group holds flops, gates, buffers and a delay cell for logic and timing fixes, and diodes for the
# antenna rule, since a change in the metal layers can add no cell. The groups beside the register file and
# the sequencer also hold a flop and two multiplexers a bit for a late register of up to ten bits, and strong
# buffers for settings that must cross the die to the lanes. The coherence test decides which bins leave, so
# a late change of the record rule lands there, and each lane's coherence unit holds three groups of its own
# besides the three spread over the lane. Those three are placed among the unit's registers, where such a
# change is made, and not among its datapath gates. NAND2 is the most common gate of a mapped change, so each group
# holds more of it than of the other gates.
set spare_group_cells {
    sg13g2_sdfrbpq_1 4
    sg13g2_inv_1 4
    sg13g2_nand2_1 6
    sg13g2_nor2_1 3
    sg13g2_a21oi_1 3
    sg13g2_o21ai_1 3
    sg13g2_xor2_1 2
    sg13g2_xnor2_1 1
    sg13g2_mux2_1 2
    sg13g2_buf_2 1
    sg13g2_buf_4 1
    sg13g2_dlygate4sd3_1 1
    sg13g2_antennanp 2
}
set spare_register_cells {
    sg13g2_sdfrbpq_1 6
    sg13g2_mux2_1 18
    sg13g2_buf_4 4
}
set spare_groups {
    coherence0 3 g_lane[0].u_lane.u_coherence.* registers
    coherence1 3 g_lane[1].u_lane.u_coherence.* registers
    lane0 3 g_lane[0].u_lane.* plain
    lane1 3 g_lane[1].u_lane.* plain
    zoom0 1 g_lane[0].u_zoom.* plain
    zoom1 1 g_lane[1].u_zoom.* plain
    input 1 u_input.* plain
    records 1 u_records.* plain
    mbist 1 u_mbist.* plain
    regfile 1 u_regfile.* register
    sequencer 1 u_sequencer.* register
    cfg_port 1 u_cfg_port.* plain
}
set spare_clock_port clk
# Every spare flop takes the synchronized core reset, the register port's group too, since all are on the core
# clock. The reset synchronizer's output stage and the test-mode bypass behind it are found by name and kind.
set spare_reset_stage {u_rst_sync_core.stage2*}
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8

# The groups are placed among their unit's cells as global placement left them, before the first repair and
# legalization. Every input is tied low through a tie cell of its own group, and every output stays open.
# Gates and ties are kept from repair by dont_touch. Flops stay free, so that the tree builder can hang
# their clock pins on the tree: each takes the core clock and the core reset net of the nearest core flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the nets of the synchronized core reset
# The bypass multiplexer after the synchronizer drives it, through buffers and pairs of inverters.
set reset_stage NULL
foreach inst [$block getInsts] {
    if {[string match $spare_reset_stage [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        set reset_stage $inst
    }
}
if {$reset_stage eq "NULL"} {
    error "spares: no flop matches $spare_reset_stage"
}
set reset_root NULL
foreach iterm [[[$reset_stage findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
        set reset_root [[$inst findITerm X] getNet]
    }
}
if {$reset_root eq "NULL"} {
    error "spares: no bypass multiplexer after [$reset_stage getName]"
}
set core_resets [dict create [$reset_root getName] 0]
set frontier [list $reset_root 0]
while {[llength $frontier]} {
    set next {}
    foreach {net inverted} $frontier {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
                continue
            }
            set output [[[$iterm getInst] findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$output eq "NULL" || [dict exists $core_resets [$output getName]]} {
                continue
            }
            set polarity [expr {$kind eq "inv" ? !$inverted : $inverted}]
            dict set core_resets [$output getName] $polarity
            lappend next $output $polarity
        }
    }
    set frontier $next
}

# Find the core clock net and the flops on it that take the core reset
set core_clock [[$block findBTerm $spare_clock_port] getNet]
set clock_flops {}
foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm RESET_B] eq "NULL"} {
        continue
    }
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL" && [dict exists $core_resets [$reset getName]]
            && [dict get $core_resets [$reset getName]] == 0} {
        lappend clock_flops $inst
    }
}
if {[llength $clock_flops] == 0} {
    error "spares: no flop on the net of $spare_clock_port takes the core reset"
}
puts "spares: the core reset has [dict size $core_resets] nets, [llength $clock_flops] flops on $spare_clock_port take it"

# Choose group centres within each unit by a few rounds of k-means over its cells, or over its flops alone
proc unit_centres {pattern count registers} {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        if {!$registers || [$inst findITerm CLK] ne "NULL"} {
            lappend points [spare_center $inst]
        }
    }
    if {[llength $points] < $count} {
        error "spares: $pattern matches [llength $points] cells, fewer than its $count groups"
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 10} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance -1
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $sums $k] sx sy n
            if {$n > 0} {
                lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
    }
    return $centres
}

# Return the core reset net of the core flop nearest to a point
proc nearest_reset {x y} {
    set best NULL
    set best_distance -1
    foreach inst $::clock_flops {
        lassign [spare_center $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [[$best findITerm RESET_B] getNet]
}

# Tie an input to the group's current tie cell, starting a new one after every few inputs
proc tie_low {iterm group x y} {
    global tie_net tie_loads spare_tie_cell spare_tie_fanout spare_tie_pin db block
    if {![info exists tie_net($group)] || $tie_loads($group) >= $spare_tie_fanout} {
        set index [expr {[info exists tie_net($group)] ? [incr ::tie_count($group)] : [set ::tie_count($group) 0]}]
        set name spare_${group}_tie_$index
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] $name]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend ::kept $tie
        set net [odb::dbNet_create $block ${name}_low]
        [$tie findITerm $spare_tie_pin] connect $net
        lappend ::kept_nets $net
        set tie_net($group) $net
        set tie_loads($group) 0
    }
    $iterm connect $tie_net($group)
    incr tie_loads($group)
}

# Leave out the groups of units that the block does not have, such as a second lane
set block_groups {}
foreach {unit count pattern kind} $spare_groups {
    set unit_pattern [string map {[ \\[ ] \\]} $pattern]
    foreach inst [$block getInsts] {
        if {[string match $unit_pattern [string map {\\ {}} [$inst getName]]]} {
            lappend block_groups $unit $count $pattern $kind
            break
        }
    }
}
set spare_groups $block_groups

# Create the groups
set kept {}
set kept_nets {}
set spare_count 0
set tie_total 0
set row_height [expr {round(3.78 * $dbu)}]
foreach {unit count pattern kind} $spare_groups {
    set cells [dict create {*}$spare_group_cells]
    if {$kind eq "register"} {
        foreach {master_name number} $spare_register_cells {
            dict incr cells $master_name $number
        }
    }
    set index 0
    foreach centre [unit_centres $pattern $count [expr {$kind eq "registers"}]] {
        lassign $centre cx cy
        set group ${unit}_$index
        set reset [nearest_reset $cx $cy]
        # Lay the group out in rows of about 20 um, to be legalized with the rest
        set x $cx
        set y $cy
        foreach {master_name number} $cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            regsub {^sg13g2_} $master_name {} short
            for {set n 0} {$n < $number} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${group}_${short}_$n]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]
                if {$x - $cx > 20 * $dbu} {
                    set x $cx
                    set y [expr {$y + $row_height}]
                }
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    switch -- [$mterm getName] {
                        CLK {
                            $iterm connect $core_clock
                        }
                        RESET_B {
                            $iterm connect $reset
                        }
                        default {
                            tie_low $iterm $group $cx [expr {$cy - $row_height}]
                        }
                    }
                }
                if {[$inst findITerm CLK] eq "NULL"} {
                    lappend kept $inst
                }
                incr spare_count
            }
        }
        incr tie_total [expr {$::tie_count($group) + 1}]
        incr index
    }
}

# Keep the gates, the ties and their nets from repair
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
puts "spares: $spare_count spare cells and $tie_total tie cells in [expr {[llength $spare_groups] / 4}] units"
