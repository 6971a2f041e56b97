set threads 4
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# floorplan
# The outline is the one the RTL was frozen with (53.00% of the core at the
# freeze), and stays put whatever a later synthesis gives.
set core_rows 324
set core_sites 5105
set utilization_at_freeze 0.53
set core_margin_x 10.08
set core_margin_y 11.34
set ingress_strip 100.0
set egress_strip 100.0
set sram_channel 90.0
set sram_pair_gap 60.0
set sram_halo_y 5.0
set sram_halo_x 10.0
set channel_density 60
set pair_gap_density 30

# pins, as fractions of the edge from its left or lower end
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# pin shapes of release 1.1, across and along the edge
set pin_width 0.2
set pin_length 0.72
set pin_groups {
  ingress     left   0.44 0.56 {in_*}
  egress      right  0.43 0.57 {out_*}
  phy_write   bottom 0.30 0.45 {phy_wdata*}
  phy_command bottom 0.45 0.55 {phy_cs_n phy_ras_n phy_cas_n phy_we_n phy_cke phy_ba* phy_addr* phy_clk_en}
  phy_read    bottom 0.55 0.72 {phy_rdata*}
  ahb         top    0.36 0.48 {ahb_*}
  clocks      top    0.48 0.52 {clk_core clk_mem hclk scan_clk rst_core_n rst_mem_n hresetn}
  test        top    0.52 0.58 {test_mode scan_en scan_in* scan_out*}
}

# routing
set signal_layer_bottom Metal2
set signal_layer_top TopMetal1

# power grid
set rail_width 0.44
set top_stripe_width 2.2
set top_stripe_pitch 75.6
set top_stripe_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# placement
set place_density 0.60
set port_buffer sg13g2_buf_2
set dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# scan
set scan_chains 8
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_lockup_latch sg13g2_dllrq_1
set scan_tie_high {sg13g2_tiehi L_HI}
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set scan_port_buffer sg13g2_buf_2
set synchronizer_first_stage {*sync_stage1*}
# the sources of the crossing table in the specification
set crossing_sources {
  u_ingress/wb_full_tgl* u_addrgen/wb_free_tgl* u_addrgen/rb_full_tgl* u_egress/rb_free_tgl*
  u_ahb/ctrl_enable* u_ahb/cfg_* u_ahb/edac_req_tgl* u_phy_if/edac_ack_tgl* u_phy_if/edac_data*
  u_ingress/core_enable_ack* u_addrgen/enable_seen*
  u_ingress/core_run* u_ingress/core_idle* u_addrgen/mem_run* u_addrgen/mem_idle* u_sched/init_done*
  u_clock/core_slow_enable* u_ingress/line_err_gray* u_egress/underrun_gray* u_phy_if/uncorr_gray*
}
set scan_band_height 37.8

# clock unit, under the clock pins
set clock_ports {clk_core clk_mem hclk scan_clk}
set clock_unit_width 60.0
set clock_unit_height 26.46

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# At a 60 um span the leaf clusters held 3.7 sinks on average, and the memory
# tree's latest register sat nine buffers below the rate mux (DR-12 tree
# 1.578 ns with the fill, against 1.565). A 90 um span fills them to eight
# more often and takes a level off.
set cts_cluster_size 8
set cts_cluster_diameter 90
set cts_max_skew 0.3
# Largest load in pF at placement for each tree buffer size, and the size
# that takes over. Placement parasitics give about half the routed load of a
# clock net (0.039 against 0.079 pF on the core tree's latest leaf stage).
set clock_buffer_load_limits {
  sg13g2_buf_2 {0.03 sg13g2_buf_4}
  sg13g2_buf_4 {0.045 sg13g2_buf_8}
  sg13g2_buf_8 {0.09 sg13g2_buf_16}
}
# The hclk test mux's output in scan_shift, at placement and the slow corner,
# against DR-12's 1.4 ns front end, leaving room for extraction.
set hclk_scan_front_end 1.3
# Clock nets run on Metal5 and TopMetal1, the low-resistance layers, and reach
# their pins through via stacks; on Metal3 and up the divided clocks' insertion
# was 3.06 ns at the slow corner, against 3.0.
set clock_layer_bottom Metal5
set clock_wire_layer Metal5
# Only the dividers stay ahead of the trees, since they make the divided
# clocks.
set front_end_registers {*_div_q*}
# The rate mux output in func_lo at placement and the slow corner, against
# DR-12's 1.4 ns front end, leaving room for extraction and the fill.
set clock_front_end 1.35
set pad_leg_first_buffer sg13g2_buf_2
# DR-10: each pad clock's enable register gets a branch of its own (a head
# buffer, a repeater every span and a leaf buffer beside the register), tapped
# on its pad leg's chain where it lies nearest the mean of its clock's
# registers in every mode. The offset keeps a 0.1 ns reserve below sign-off's
# 0.5 ns port skew, and stays within the 0.5 ns with a builder step of 0.15 ns
# either way.
set clock_enables {in_clk_en core out_clk_en core phy_clk_en mem}
set clock_enable_head sg13g2_buf_8
set clock_enable_repeater sg13g2_buf_8
set clock_enable_leaf sg13g2_buf_4
set clock_enable_span 600.0
set clock_enable_step 0.15
set clock_enable_offset_limit 0.4
set clock_enable_step_limit 0.5
set clock_enable_trim sg13g2_buf_2
set clock_enable_trim_lean 0.04
# Routed, the domain trees' mean arrival came later against the branches than
# placement parasitics gave: the func_hi offsets of the core enables moved
# from -0.277 to -0.358 ns at sign-off and -0.380 ns in the project's
# extraction, while func_lo's, taken over the pad leg's registers in the clock
# unit, moved by 0.009 ns (trial layout of release 1.5). The taps are chosen on
# the placement offsets with this shift added.
set clock_enable_routed_shift {func_hi -0.08 scan_shift -0.08}
# The divided legs run through five cells ahead of their trees. The mux
# behind each divider gets the stronger cell, and the divider's data loads go
# behind a buffer, so that its output drives the mux alone. The core and
# memory test muxes, which clock the dividers, get it too: repair left one of
# them at drive 1 in a trial layout, and the memory leg's front end reached
# 1.468 ns against 1.4.
set front_end_sizes {*_d2_mux/u_cell sg13g2_mux2_2 u_core_test_mux/u_cell sg13g2_mux2_2 u_mem_test_mux/u_cell sg13g2_mux2_2}
set divider_load_buffer sg13g2_buf_2

# hold repair
# Of the delay cells, sd3 gives the most delay per um2 and per unit of
# switching energy, but with sd3 alone the repair pads small remainders with
# buffers. The three together gave the least cell area at placement.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Placement parasitics miss the routed wires by up to 0.1 ns on hold, and
# cells are easier to add now than once the rows are routed.
set hold_margin_placed 0.1
# On the routed wires the repair keeps 0.06 ns in hand: with 0.03 ns a
# removal check from hresetn in scan_shift kept only 0.013 ns at sign-off,
# which metal fill would eat.
set hold_margin 0.06
set port_hold_cell sg13g2_dlygate4sd1_1

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# Decap cells fill the free sites where they fit, for the kit's Activ and
# Metal1 density and as charge on the supplies; they go in before the detailed
# route, which then keeps its Metal1 clear of theirs.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 8

# spare cells
# Derived in the specification, Spare cells. A group holds the gates below,
# with every input on a tie cell of its own group. The spare flops stand
# apart, among registers of their own clock domains.
set spare_prefix spare_
set spare_pitch 300.0
set spare_pick_margin 10.0
set spare_gates {
  sg13g2_inv_1 2
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_4 1
  sg13g2_dlygate4sd3_1 1
  sg13g2_dlygate4sd1_1 1
}
# A group's cells fill 37.9 um of row, in three rows of a box 14.4 um wide.
set spare_group_rows 3
set spare_group_width 14.4
set spare_flop sg13g2_sdfrbpq_1
# A spare flop has at least this many registers of its domain within the tree
# builder's cluster diameter.
set spare_flop_neighbours 4
# The pad legs ahead of the rate muxes clock only the clock unit's and reset
# unit's own registers, whose mean the port enables are held to in func_lo,
# so no spare flop takes its clock there.
set spare_clock_excluded {u_clock/u_core_test_mux/u_cell u_clock/u_mem_test_mux/u_cell}
# A generated clock belongs to its master's domain, as in the crossing
# analysis: the divided clocks' own registers are synchronizers in the clock
# unit, on legs ahead of the trees.
set spare_master_clocks {clk_core_d2 clk_core clk_mem_d2 clk_mem}
set spare_keepout_margin 40.0
set spare_tie_low {sg13g2_tielo L_LO}
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_tie_fanout 8
