# Macro placement: two lanes as row pairs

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
