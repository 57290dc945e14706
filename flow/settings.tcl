# Layout settings for spd

# Block: the two-lane block by default, or the one-lane block, whose differences follow at the end
set top spd
if {[info exists ::env(SPD_TOP)]} {
    set top $::env(SPD_TOP)
}

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_cell RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lef $platform_dir/lef/$macro_cell.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform_dir/lib/${macro_cell}_slow_1p08V_125C.lib]
set rc_script $platform_dir/setRC.tcl
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set thread_count 4

# Floorplan: outline, fixed at the RTL freeze
# The core was sized once from the frozen synthesis at 52% starting utilization and 1.6:1. It no longer
# follows the netlist, so that the chip's placement against the outline and the pins holds.
set core_width 2177.76
set core_height 1360.80
set core_margin 10

# Floorplan: macro stack, nominal sizes in um
set macro_arrangement row_pairs
set macro_halo 20
set street_west 260
# The middle street is wider than the plan's 70 um, at which the slots between the memories overflowed
# in global routing with the zoom units' frame words and the lanes' control.
set street_middle 100
set street_east 220
set lane_channel 250
set lane_gap 50
set south_band 300
set mouth_depth 40
set mouth_density 30

# Floorplan: pins
set pin_order_file flow/hub_pin_order.txt
set south_pin_layer Metal2
set west_pin_layer Metal3
set west_pins {clk rst_n cfg_* scan_en test_mode scan_in* scan_out*}
set pin_corner_space 40

# Floorplan: tracks
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width 0.44
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6
set strap_m5_width 2.4
set strap_m5_pitch 20.0
set strap_m5_offset 6.0

# Routing layers
set signal_layer_min Metal2
set signal_layer_max Metal5

# Placement
set place_density 0.60
set place_seed 1
set glue_vote_pins 16
set place_setup_margin 0.05

# Placement: region of each unit, as region and instance pattern pairs
set unit_regions {
    lane_0 g_lane[0].u_lane.*
    lane_1 g_lane[1].u_lane.*
    south_band g_lane[?].u_zoom.*
    south_band u_input.*
    south_east u_records.*
    west_street u_regfile.*
    west_street u_sequencer.*
    west_street u_cfg_port.*
    west_street u_rst_sync_*
    west_street u_cfg_clock_mux.*
}

# The BIST unit stands in the east street, so that its buses to the eight memories climb the empty east
# street instead of the middle street.
lappend unit_regions east_street u_mbist.*

# Scan
set scan_chains 8
set scan_balance_pct 2
set scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_buffer sg13g2_buf_4
set scan_stripe_height 25
set scan_tail_forbidden {*u_sync_*stage1* *u_rst_sync_*stage1*}
set scan_fanout 8

# Settings of the one-lane block
if {$top eq "spd_one_lane"} {
    source [file join [file dirname [info script]] settings_spd_one_lane.tcl]
} elseif {$top ne "spd"} {
    error "settings: no layout settings for block $top"
}
