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
link_design spd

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

# Split the spare width and height in the proportions of the nominal streets and bands
set macro_master [$db findMaster $macro_cell]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set spare_x [expr {$core_width - 2 * $macro_width - $street_middle}]
set spare_y [expr {$core_height - 4 * $macro_height}]
if {$spare_x < 4 * $macro_halo || $spare_y < 4 * $macro_halo} {
    error "floorplan: core too small for the macro stack (spare $spare_x x $spare_y um)"
}
set west [expr {$spare_x * $street_west / ($street_west + $street_east)}]
set scale_y [expr {$spare_y / (2 * $lane_channel + $lane_gap + $south_band)}]
set channel [expr {$lane_channel * $scale_y}]
set gap [expr {$lane_gap * $scale_y}]
puts [format "floorplan: west street %.1f, east street %.1f, channel %.1f, lane gap %.1f, south band %.1f um" \
    $west [expr {$spare_x - $west}] $channel $gap [expr {$south_band * $scale_y}]]

# Columns from the west: frame buffers, middle street, accumulators
proc snap {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}
set frame_x [snap [expr {$core_llx + $west}] $core_llx $site_width]
set acc_x [snap [expr {$frame_x + $macro_width + $street_middle}] $core_llx $site_width]

# Rows from the north edge: lane 1 upper, lane 1 lower, lane 0 upper, lane 0 lower
set row_y(1,upper) [snap [expr {$core_ury - $macro_height}] $core_lly $row_height]
set row_y(1,lower) [snap [expr {$row_y(1,upper) - $channel - $macro_height}] $core_lly $row_height]
set row_y(0,upper) [snap [expr {$row_y(1,lower) - $gap - $macro_height}] $core_lly $row_height]
set row_y(0,lower) [snap [expr {$row_y(0,upper) - $channel - $macro_height}] $core_lly $row_height]

# Place the memories by role: lower rows flipped so that their pins face the channel
set roles {
    u_frame_ping {frame lower MX}
    u_acc_cross  {acc   lower MX}
    u_frame_pong {frame upper R0}
    u_acc_mag    {acc   upper R0}
}
set placed 0
dict for {role where} $roles {
    lassign $where column row orientation
    foreach cell [get_cells -hier *${role}*u_macro] {
        set name [get_full_name $cell]
        if {![regexp {g_lane\W*(\d+)} $name -> lane] || ![info exists row_y($lane,$row)]} {
            error "floorplan: macro $name belongs to no lane"
        }
        set x [expr {$column eq "frame" ? $frame_x : $acc_x}]
        place_macro -macro_name $name -location [list $x $row_y($lane,$row)] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        incr placed
    }
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$placed != 8 || $macro_count != 8} {
    error "floorplan: placed $placed of $macro_count macros, expected 8"
}

# Cut the rows around the macros to keep the halo free of cells
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block the narrow slots between memories, which only the router may use
set frame_east [expr {$frame_x + $macro_width}]
set acc_east [expr {$acc_x + $macro_width}]
foreach key [array names row_y] {
    create_blockage -region [list $frame_east $row_y($key) $acc_x [expr {$row_y($key) + $macro_height}]]
}
create_blockage -region [list [expr {$frame_x - $macro_halo}] [expr {$row_y(0,upper) + $macro_height}] \
    [expr {$acc_east + $macro_halo}] $row_y(1,lower)]

# Thin out the mouths where the middle street opens into the channels and the south band
set depth [expr {$macro_halo + $mouth_depth}]
foreach lane {0 1} {
    set lower_top [expr {$row_y($lane,lower) + $macro_height}]
    create_blockage -region [list $frame_east $lower_top $acc_x [expr {$lower_top + $depth}]] -max_density $mouth_density
    create_blockage -region [list $frame_east [expr {$row_y($lane,upper) - $depth}] $acc_x $row_y($lane,upper)] \
        -max_density $mouth_density
}
create_blockage -region [list $frame_east [expr {$row_y(0,lower) - $depth}] $acc_x $row_y(0,lower)] \
    -max_density $mouth_density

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
