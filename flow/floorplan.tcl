# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(SPD_NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

# Check that the fixed core lies on the site grid
foreach {name length pitch} [list core_width $core_width $site_width core_height $core_height $row_height] {
    if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
        error "floorplan: $name $length um is not a multiple of $pitch um"
    }
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

# Report the utilization of this netlist, counting each flop as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[dict exists $scan_map [$master getName]]} {
        set master [$db findMaster [dict get $scan_map [$master getName]]]
        incr scan_flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.0f um2 (%d scan flops), macros %.0f um2" $cell_area $scan_flops $macro_area]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Make the routing tracks on the cell grid
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# Place the memories and keep their streets, as the block's arrangement has them
source [file join [file dirname [info script]] floorplan_$macro_arrangement.tcl]

# Read the hub's south-edge order
set order_file [open $pin_order_file]
set south_pins {}
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend south_pins $line
    }
}
close $order_file

# Check that every port has exactly one edge
set west_ports {}
set other_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set on_west 0
    foreach pattern $west_pins {
        if {[string match $pattern $name]} {
            set on_west 1
        }
    }
    if {$on_west} {
        lappend west_ports $name
    } else {
        lappend other_ports $name
    }
}
if {[lsort $other_ports] ne [lsort $south_pins]} {
    error "floorplan: $pin_order_file does not list exactly the south ports"
}

# Spread the south pins west to east in the hub's order
set span_start [expr {$core_llx + $pin_corner_space}]
set pitch [expr {($core_width - 2 * $pin_corner_space) / ([llength $south_pins] - 1)}]
set index 0
foreach name $south_pins {
    place_pin -pin_name $name -layer $south_pin_layer -location [list [expr {$span_start + $index * $pitch}] 0] \
        -force_to_die_boundary
    incr index
}

# Put each chain's scan ports at the west end of its band, input below output
set band [expr {$core_height / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set base [expr {$core_lly + $chain * $band}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $west_pin_layer \
        -location [list 0 [expr {$base + 0.25 * $band}]] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $west_pin_layer \
        -location [list 0 [expr {$base + 0.75 * $band}]] -force_to_die_boundary
}

# Let the pin placer order the rest of the west edge
set free_west {}
foreach name $west_ports {
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        lappend free_west $name
    }
}
set_io_pin_constraint -pin_names $free_west -region left:*
place_pins -hor_layers $west_pin_layer -ver_layers $south_pin_layer -corner_avoidance $pin_corner_space

# Write the floorplan
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
