# wragby_gsc layout settings

# Design and libraries
set design wragby_gsc
set srams {}
set corner_tags {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
set lane_master gsc_lane
set block_abstracts [list $::env(LANE_VIEWS)/gsc_lane.lef]
set block_views [dict create \
  slow $::env(LANE_VIEWS)/gsc_lane_slow.lib \
  typ  $::env(LANE_VIEWS)/gsc_lane_typ.lib \
  fast $::env(LANE_VIEWS)/gsc_lane_fast.lib]

# Floorplan
# The die is twice as wide as high. Two lanes sit below and two above the
# spine, and the north pair is mirrored so that every lane faces the spine.
set die_aspect 2.0
set lane_channel 24.0
set core_margin {bottom 3.78 top 3.78 left 4.80 right 4.80}
set macro_halo {x 12.0 y 3.78}
set macro_places {
  u_lane0 {corner south_west orient R0}
  u_lane1 {corner north_west orient MX}
  u_lane2 {corner south_east orient R0}
  u_lane3 {corner north_east orient MX}
}

# Ports along the spine on the west and east edges, the register port on
# the south edge, split over both sides of the centre line.
set clock_port clk
set west_ports {rst_n pulse_strobe in_valid in_ready in_data* test_mode scan_en scan_in*}
set east_ports {out_valid out_gate* out_data* scan_out*}
set south_ports {reg_*}
set south_span 300.0
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {TopMetal1}
set pin_min_distance 0.84

# The ingress capture registers stay within reach of the west pins.
set ingress_ports {in_valid in_data* pulse_strobe in_ready}
set ingress_depth 90.0

# Tracks and routing
set track_pitch {x 0.48 y 0.42}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_layers {Metal2 TopMetal1}

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set spine_straps {layer TopMetal1 width 2.2 pitch 75.6 spacing 4.0}
set top_straps {layer TopMetal2 width 4.0 pitch 100.0 offset 20.0}

# Scan
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer {cell sg13g2_buf_4 input A output X}
set scan_chains {
  clk     {0 1 2 3 4 5 6 7 8 9 10}
  reg_clk {11}
}
set scan_max_length 500
set scan_excluded {*reset_sync* *lane_reset*}
set sync_first_stage {*_sync.first_stage*}
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Placement
set place_density 0.50
set place_timing_driven 1

# Repair
set setup_margin 0.0

# Picture
set picture_width 1600
