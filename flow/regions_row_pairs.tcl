# Placement areas: two lanes as row pairs

proc macro_box {lane role} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match "g_lane\\\[$lane\\\].u_lane.$role.u_macro" $name]} {
            return [$inst getBBox]
        }
    }
    error "global_place: no memory $role in lane $lane"
}

# Mark out the floorplan's areas from the memories: each lane's channel, the south band in a west and an east
# part split under the middle of the accumulator column, and the west and east streets above the band
foreach lane {0 1} {
    set lower [macro_box $lane u_frame_ping]
    set upper [macro_box $lane u_frame_pong]
    set east [macro_box $lane u_acc_cross]
    set area(lane_$lane) [list [expr {[$lower xMin] - $halo}] [expr {[$lower yMax] + $halo}] \
        [expr {[$east xMax] + $halo}] [expr {[$upper yMin] - $halo}]]
}
set frame_box [macro_box 0 u_frame_ping]
set acc_box [macro_box 0 u_acc_cross]
set band_top [expr {[$frame_box yMin] - $halo}]
set band_split [expr {([$acc_box xMin] + [$acc_box xMax]) / 2}]
set area(south_band) [list [$core xMin] [$core yMin] $band_split $band_top]
set area(south_east) [list $band_split [$core yMin] [$core xMax] $band_top]
set area(west_street) [list [$core xMin] $band_top [expr {[$frame_box xMin] - $halo}] [$core yMax]]
set area(east_street) [list [expr {[$acc_box xMax] + $halo}] $band_top [$core xMax] [$core yMax]]
