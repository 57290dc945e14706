# Macro placement: one lane as a column of two facing pairs

# Stack the pairs from the north edge down, so that the south band takes the rest of the height
set macro_master [$db findMaster $macro_cell]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

proc snap {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}
set column_x [snap [expr {$core_urx - $street_east - $macro_width}] $core_llx $site_width]
set row_y(frame,upper) [snap [expr {$core_ury - $macro_height}] $core_lly $row_height]
set row_y(frame,lower) [snap [expr {$row_y(frame,upper) - $pair_channel - $macro_height}] $core_lly $row_height]
set row_y(acc,upper) [snap [expr {$row_y(frame,lower) - $pair_gap - $macro_height}] $core_lly $row_height]
set row_y(acc,lower) [snap [expr {$row_y(acc,upper) - $pair_channel - $macro_height}] $core_lly $row_height]
set south_band_height [expr {$row_y(acc,lower) - $core_lly}]
if {$south_band_height < 4 * $macro_halo || $column_x - $core_llx < $engine_width + 4 * $macro_halo} {
    error "floorplan: core too small for the memory column (band $south_band_height um)"
}
puts [format "floorplan: column at x %.2f um, channels %.1f um, gap %.1f um, south band %.1f um, west of the column %.1f um" \
    $column_x $pair_channel $pair_gap $south_band_height [expr {$column_x - $core_llx}]]

# Place the memories by role: lower ones flipped so that their pins face the channel
set roles {
    u_acc_cross  {acc lower MX}
    u_acc_mag    {acc upper R0}
    u_frame_ping {frame lower MX}
    u_frame_pong {frame upper R0}
}
set placed 0
dict for {role where} $roles {
    lassign $where pair row orientation
    foreach cell [get_cells -hier *${role}*u_macro] {
        set name [get_full_name $cell]
        place_macro -macro_name $name -location [list $column_x $row_y($pair,$row)] -orientation $orientation -exact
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
if {$placed != 4 || $macro_count != 4} {
    error "floorplan: placed $placed of $macro_count macros, expected 4"
}

# Cut the rows around the macros to keep the halo free of cells
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
