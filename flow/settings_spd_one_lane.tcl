# Layout settings of spd_one_lane

# Floorplan: outline, fixed from the block's first synthesis
set core_width 1613.76
set core_height 1009.26

# Floorplan: one column of the four memories against the east edge, in two facing pairs
# From the south: the south band, the accumulator pair (u_acc_cross flipped, u_acc_mag upright) around its
# channel, the gap, and the frame pair (u_frame_ping flipped, u_frame_pong upright) around its channel. The
# band takes what the channels and the gap leave of the core height.
set macro_arrangement column
set pair_channel 150
set pair_gap 40
set street_east 50
set engine_width 340

# Placement: region of each unit
set unit_regions {
    engine g_lane[0].u_lane.*
    west g_lane[0].u_zoom.*
    west u_input.*
    west u_regfile.*
    west u_sequencer.*
    west u_cfg_port.*
    west u_rst_sync_*
    west u_cfg_clock_mux.*
    south u_records.*
    engine u_mbist.*
}
# The areas cover the whole core, so cells that vote for no area join the west one
set unit_region_default west
