# gsc_lane layout settings

# Design and libraries
set design gsc_lane
set srams {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set corner_tags {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
set block_abstracts {}
set block_views {}

# Floorplan
# The outline comes from the 3.0 netlist at 52% utilization (make
# derive-outline, plan, Floorplan) and is fixed here, so that later
# netlists cannot move it.
set die_area {0 0 1733.76 710.64}
set core_area {4.80 3.78 1728.96 706.86}
set core_margin {bottom 3.78 top 3.78 left 4.80 right 4.80}
set target_utilization 0.52
# The outline's aspect when neither the SRAMs nor the pins set the width
set outline_aspect 2.5
set macro_halo {x 10.0 y 10.0}

# The spine edge is north. SRAM pin edges face the logic band between them.
# The 512x64 sits right beside the 256x64, so that the result ports just
# east of the clock still lie over it.
set macro_places {
  RM_IHPSG13_1P_256x64_c2_bm_bist {corner south_west orient MX}
  RM_IHPSG13_1P_512x64_c2_bm_bist {beside RM_IHPSG13_1P_256x64_c2_bm_bist orient MX}
  RM_IHPSG13_1P_64x64_c2_bm_bist  {corner north_east orient R0}
}

# Spine edge ports, west to east. The clock sits at the middle, the snapshot
# bus over the 256x64 and the results just east of the clock, over the 512x64.
set clock_port clk
set spine_groups_west {
  {snap_*}
  {lane_id* rst_n cfg_* stat_* test_mode scan_en scan_in* scan_out*}
  {sreq_* srsp_*}
}
set spine_groups_east {
  {res_*}
}
set pin_layers_vertical {Metal2 Metal4}
set pin_min_distance 0.48
set pin_gap 3.0

# Tracks and routing
set track_pitch {x 0.48 y 0.42}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_layers {Metal2 Metal5}

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set top_straps {layer TopMetal1 width 2.2 pitch 75.6 offset 13.6}
set macro_straps {layer Metal5 width 2.0 pitch 22.68 offset 5.0}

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
# Chains of each clock, by scan port bit
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9}}
set scan_max_length 500
set scan_excluded {*reset_sync* *lane_reset* spare_*}
set sync_first_stage {*_sync.first_stage*}
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Placement
set place_density 0.62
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
set spare_reach_margin 25.0

# Repair
set setup_margin 0.0

# Picture
set picture_width 1000

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8 sinks. A long buffer distance keeps the trunk shallow.
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_buffer_distance 500
set max_fanout 8

# SRAMs are clocked from an early tap of the trunk, 0.5 ns ahead of the
# registers, which adds read time and takes most of the hold padding away.
set sram_clock_pin A_CLK
set sram_clock_buffer sg13g2_buf_16
set clock_branch_spacing 500
set sram_clock_lead 0.5
set sram_clock_tolerance 0.1

# Repair after the tree
set port_buffer sg13g2_buf_4
set repair_corners {slow fast}
set cts_setup_margin 0.05
set hold_margin 0.1
set hold_buffer_prefix hold
set hold_buffer_limit_pct 8.0

# Global routing
set route_input cts
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set reroute_after_repair 0
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed routing and fill
set route_threads 8
set antenna_rounds 3
# Decap cells take the row gaps ahead of plain fill. They hold half their area
# in Activ against about a third for the fill cells, which the top's Activ
# density needs, and they go in before detailed routing, which keeps them
# clear of the kit's Metal1 spacing rule.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Post-route repair
# Sign-off needs zero slack, and 20 ps is kept in hand because the filled
# layout reads hold about 8 ps better than the sign-off's unfilled one.
set eco_setup_margin 0.02
set eco_hold_margin 0.02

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
