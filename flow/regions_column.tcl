# Placement areas: one lane as a column of two facing pairs

proc macro_box {role} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match "g_lane\\\[0\\\].u_lane.$role.u_macro" $name]} {
            return [$inst getBBox]
        }
    }
    error "global_place: no memory $role"
}

# Mark out the engine beside the column with both channels, the west part over the full height, and the
# south band under the engine and the column
set acc_lower [macro_box u_acc_cross]
set acc_upper [macro_box u_acc_mag]
set frame_lower [macro_box u_frame_ping]
set frame_upper [macro_box u_frame_pong]
set column_west [expr {[$acc_lower xMin] - $halo}]
set band_top [expr {[$acc_lower yMin] - $halo}]
set engine_west [expr {$column_west - round($engine_width * [$block getDbUnitsPerMicron])}]
set area(engine) [list \
    $engine_west $band_top $column_west [$core yMax] \
    $column_west [expr {[$acc_lower yMax] + $halo}] [$core xMax] [expr {[$acc_upper yMin] - $halo}] \
    $column_west [expr {[$frame_lower yMax] + $halo}] [$core xMax] [expr {[$frame_upper yMin] - $halo}]]
set area(west) [list [$core xMin] [$core yMin] $engine_west [$core yMax]]
set area(south) [list $engine_west [$core yMin] [$core xMax] $band_top]
