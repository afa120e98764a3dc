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
# The outline is fixed at the RTL freeze: two lanes and the channel wide,
# half as high (make derive-outline, plan, Floorplan).
set die_area {0 0 3501.12 1750.14}
set core_area {4.80 3.78 3496.32 1746.36}
set lane_channel 24.0
set core_margin {bottom 3.78 top 3.78 left 4.80 right 4.80}
set macro_halo {x 12.0 y 3.78}
set macro_places {
  u_lane0 {corner south_west orient R0}
  u_lane1 {corner north_west orient MX}
  u_lane2 {corner south_east orient R0}
  u_lane3 {corner north_east orient MX}
}

# Pins
# Every signal pin has a planned place, so a new netlist moves none. A
# group deals its ports, pattern by pattern and each by bus index and then
# name, northward along the west and east edges or eastward along the
# south edge, alternating between its layers. bits keeps only those bus
# indices. first and pitch count tracks of the edge (0.42 um in y, 0.48 um
# in x) from the one nearest the middle of the die's edge, the higher one
# on a tie. That is the middle of the spine on the west and east and of
# the lane-to-lane channel on the south. A pitch of half a track puts two
# pins on each track, one on each layer.
# The scan buses are split by the lanes they serve: lanes 0 and 2 at the
# south end of the spine, the top's own chains and lanes 1 and 3 at the
# north end. scan_en stays near clk, since its paths to the four lanes are
# the top's worst at placement.
set clock_port clk
set pin_groups {
  test           {edge west  layers Metal3          first -363 pitch 2   ports test_mode}
  scan_in_south  {edge west  layers {Metal3 Metal5} first -361 pitch 2   ports scan_in* bits {12-21 32-41}}
  reset          {edge west  layers Metal3          first -140 pitch 2   ports rst_n}
  in_data_low    {edge west  layers {Metal3 Metal5} first -134 pitch 2   ports in_data* bits 0-63}
  scan_enable    {edge west  layers Metal3          first -4   pitch 2   ports scan_en}
  clock          {edge west  layers Metal3          first 0    pitch 1   ports clk}
  ingress        {edge west  layers Metal3          first 4    pitch 2   ports {in_valid pulse_strobe in_ready}}
  in_data_high   {edge west  layers {Metal3 Metal5} first 12   pitch 2   ports in_data* bits 64-127}
  scan_in_north  {edge west  layers {Metal3 Metal5} first 300  pitch 2   ports scan_in* bits {0-11 22-31 42-51}}
  scan_out_south {edge east  layers {Metal3 Metal5} first -361 pitch 2   ports scan_out* bits {12-21 32-41}}
  out_data_low   {edge east  layers {Metal3 Metal5} first -74  pitch 2   ports out_data* bits 0-31}
  egress         {edge east  layers {Metal3 Metal5} first -8   pitch 2   ports {out_valid out_gate*}}
  out_data_high  {edge east  layers {Metal3 Metal5} first 14   pitch 2   ports out_data* bits 32-63}
  scan_out_north {edge east  layers {Metal3 Metal5} first 300  pitch 2   ports scan_out* bits {0-11 22-31 42-51}}
  reg_wdata      {edge south layers {Metal2 Metal4} first -20  pitch 0.5 ports reg_wdata*}
  reg_addr       {edge south layers {Metal2 Metal4} first -4   pitch 0.5 ports reg_addr*}
  reg_control    {edge south layers {Metal2 Metal4} first 2    pitch 0.5 ports {reg_clk reg_rst_n reg_req reg_we reg_ack}}
  reg_rdata      {edge south layers {Metal2 Metal4} first 5    pitch 0.5 ports reg_rdata*}
}
# West and east pins stay inside the spine less twice the lane halo, and
# the register port's pins inside the mouth of the south channel less the
# inset. Pins on one layer of an edge stand at least one track apart.
set south_pin_inset 1.0
set pin_min_distance 1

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
set scan_excluded {*reset_sync* *lane_reset* spare_*}
set sync_first_stage {*_sync.first_stage*}
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Placement
set place_density 0.50
set place_timing_driven 1

# Spare cells
# Two percent of the placed cells, in islands of one mix, each within reach
# of every cell (plan, Spare cells)
set spare_prefix spare_
set spare_share 0.02
set spare_flops {sg13g2_sdfrbpq_1}
set spare_gates {
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nand2_2
  sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_2
  sg13g2_a21oi_2 sg13g2_o21ai_1
}
set spare_tie sg13g2_tielo
set spare_reach 150.0
set spare_island_size 46.0
set spare_legal_margin 5.0
# The lane pins count for the reach, so the margin covers legalizing and
# the port buffers. At 25 um it added 13 islands for cells that were already
# within 150 um, 4,000 um2 over the plan's estimate.
set spare_reach_margin 10.0
set spare_pin_blocks {gsc_lane}

# Repair
set setup_margin 0.0

# Picture
set picture_width 1000

# Clock tree
# Fanout 8 at most on clock nets too. The lanes are kept off the register
# tree and each gets a branch of its own, timed so that its pin plus its own
# latency, as its timing view gives it, lands on the top registers.
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_buffer_distance 500
set max_fanout 8
set lane_clock_pin clk
set lane_clock_buffer sg13g2_buf_16
set clock_branch_spacing 500
set clock_delay_buffer sg13g2_buf_8
set lane_clock_slew 0.08
set lane_clock_tolerance 0.1
set lane_trim_buffer sg13g2_buf_8
set lane_trim_limit 4

# Repair after the tree
set port_buffer sg13g2_buf_4
set repair_corners {slow fast}
set cts_setup_margin 0.05
# Hold margin: the port budgets count from the mean clock arrival, which the
# top's own runs take over the top's registers only. Across the whole block
# the lanes' registers count too, and at the fast corner they sit 40 to 60 ps
# ahead of the top's, which moves the reference of every port path by that
# much (runs/flat_timing.rst). The margin covers that shift.
set hold_margin 0.1
set hold_buffer_prefix hold
set hold_buffer_limit_pct 8.0

# Lane edges
# Antenna checks at the top see a lane only through its abstract, so each
# lane input and each gate that a lane output drives gets a diode cell beside it.
set edge_antenna_cell sg13g2_antennanp

# Global routing
set route_input edges
# The spine's rows are under a third full, so Metal3 and Metal5 keep more
# of their tracks than in the lanes. The register port's nets turn east and
# west on them at the channel's north mouth: Metal3 at 0.5 left three edges
# over in 2.0, and the 2.1 placements two to four on Metal3 and Metal5 at
# 0.4 and 0.15.
set layer_adjustments {Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.05 TopMetal1 0.15}
# No cells stand in the south channel, so its vertical layers need no
# room for pin access there and keep their whole capacity. So do two gcell
# rows of the spine above it, where the 81 register port nets fan out.
# The router's gcells are 15 Metal2 tracks square.
set channel_full_layers {Metal2 Metal4}
set channel_mouth 14.4
set gcell_size 7.2
# The buses between the lanes' spine edges and the far end of the spine
# took Metal3 along the lane edges, where the cells' own wiring needs it.
# Nets that span more than 500 um east to west go on Metal4 and Metal5.
set long_net_span 500
set long_net_layers Metal4-Metal5
# The incremental update after repair reroutes only the nets that repair
# touched, which left a track over beside a lane's pins. A full route clears it.
set reroute_after_repair 1
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed routing and fill
set route_threads 8
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Post-route repair
# Flat timing must keep 0.10 ns of setup at func slow, and the top's own
# register paths read the same there, so setup is repaired to that. Hold keeps
# 70 ps in hand for the 40 to 60 ps by which flat timing moves port references.
set eco_setup_margin 0.12
set eco_hold_margin 0.07

# Final views
# Every corner is extracted with the kit's pattern rules, which give the
# capacitance that sign-off extracts. The kit's minimum and maximum rule sets
# come with a nominal set of their own that gives 2.5 times as much, so only
# their spread is taken over. On the lane, resistance moves 10% and
# capacitance 12% either side of that nominal (runs/parasitic_corners.rst).
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set parasitic_corners [dict create \
  slow [list rules $rcx_rules/IHP_rcx_patterns.rules resistance 1.10 capacitance 1.12] \
  typ  [list rules $rcx_rules/IHP_rcx_patterns.rules resistance 1.0  capacitance 1.0] \
  fast [list rules $rcx_rules/IHP_rcx_patterns.rules resistance 0.90 capacitance 0.88]]
