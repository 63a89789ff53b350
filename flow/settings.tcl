# Karst-DLY flow settings

set design_top karst_dly

# Kit views
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
  slow slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
set sram_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Approved cell list
set removed_cells {
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_a221oi_1 sg13g2_a22oi_1 sg13g2_and4_1 sg13g2_and4_2 sg13g2_nand4_1
  sg13g2_nor4_1 sg13g2_nor4_2 sg13g2_or4_1 sg13g2_or4_2 sg13g2_mux4_1
}
set clock_tree_cells {sg13g2_buf_16 sg13g2_inv_16}

# Clock gates
set clock_gate_cell sg13g2_slgcp_1

# Keep sg13g2_lgcp_1 out of synthesis and repair, because it has no test enable and a register behind it
# would get no shift clock
set logic_dont_use [concat $clock_tree_cells sg13g2_lgcp_1 sg13g2_sighold]

# Synthesis
set synth_threads 8
set synth_effort high

# Scan
set scan_pairs {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chains {
  0 clk_core 1 clk_core 2 clk_core 3 clk_core
  4 clk_core 5 clk_core 6 clk_core 7 clk_fab
}

# Floorplan
set site CoreSite
set utilization_pct 54.0
set utilization_margin_pct 3.0
set aspect_ratio 1.4

# Core width and height in um, frozen at RTL freeze from the synthesized area at 54% and 1.4 to 1
set frozen_core {2738.40 1958.04}
set core_space 10.0
set macro_pin_halo 40.0
set macro_side_halo 10.0
set west_strip 140.0
set store_channel 260.0
set centre_column 350.0
set buffer_channel 130.0
set lane_strip 350.0
set lane_guide_margin 20.0
set out_stage_strip 40.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Abstract of the released block, whose pins a later release keeps
set released_abstract views/1.1/karst_dly.lef

# Routing layers
set signal_layer_top Metal5
set route_layer_bottom Metal2
set grid_layers {Metal1 Metal5 TopMetal1}

# Power grid
set rail_width 0.44
set strap_top_width 2.2
set strap_top_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Placement
set place_density 0.62
set port_buffer sg13g2_buf_4

# Spare cells, one group for every 20,000 um2 of placed logic, about a thousand cells
set spare_prefix spare_
set spare_logic_per_group 20000.0
set spare_cells {flop sg13g2_dfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1
  buf sg13g2_buf_1 aoi21 sg13g2_a21oi_1}

# Clock tree. The coarse gates sit in a row above the clk_core pin, and each SRAM clock pin is fed from its
# gate output through buffers spaced along the way. With a buffer every 0.8 mm the stages, not the wires,
# made most of the feed's delay, so the chain has one buffer for each 1.6 mm.
set coarse_gate_pitch 8.0
set coarse_gate_rise 15.0
set clock_fanout_limit 8
set cts_max_skew 0.2
set sram_feed_buffer sg13g2_buf_16
set sram_clock_buffer sg13g2_buf_16
set sram_clock_hop 1600.0
set clock_chain_buffer sg13g2_buf_2
set clock_chain_step 0.1

# Least SRAM clock advance after the tree step, as the mean of the slow late and fast early arrivals with
# placement parasitics. 0.75 ns here gave about 0.1 ns of room to the low edge of each window at fast
# after routing.
set sram_advance_least 0.75
set sram_advance_buffers_most 6

# Mean late clock arrival at the clk_core port registers after the tree step, at slow with placement
# parasitics, below which trunk buffers are added. Release 1.1 read 2.646 ns here and 2.04 ns routed. The
# leaf-level tree reads closer to its routed figure (2.41 ns here, 2.02 ns routed).
set core_port_arrival 2.39
set trunk_buffer sg13g2_buf_8

# Leaf buffer of the ungated registers, near a clock gate in delay with 8 clock pins, and the widest span
# (half perimeter) of the registers on one leaf
set leaf_buffer sg13g2_buf_2
set leaf_span_limit 80.0
set gate_fanout_limit 4

# Clock-pin slew aim after routing, at slow, where it reads about 125 ps at typical
set clock_slew_aim 0.185

# Extraction after routing, as sign-off's: the kit's technology LEF gives every cut layer a resistance but
# Via3, whose line is a comment there, so Via3 takes the 20 ohm of the other Via layers; and the nominal
# capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one
set cut_resistances {Via3 20.0}
set corner_cap_scale {slow 1.12 fast 0.88}

# Port register leaves after routing. Release 1.1's mean clock arrival and spread at the port registers on
# sign-off's parasitics (checks/clock_reference.txt), each clock at slow and fast; the spread is aimed at this
# share of 1.1's, and the mean kept within this share of its tolerance (0.1 ns plus 5%)
set port_arrival_1_1 {
  clk_core {slow {2.127 0.128} fast {0.889 0.044}}
  clk_fab  {slow {0.665 0.024} fast {0.291 0.014}}
}
set port_spread_share 0.85
set port_mean_share 0.9
# Release 3.0 is not held to the mean arrival of 1.1, so the search narrows the spreads alone
set port_balance_hold_mean 0
# The search: at most this many moves in a round and this many rounds, each round routed and extracted again
# and the last one taking only new sizes; the leaves nearest each end that a move is tried on, the moves on
# leaves apart that one step keeps, and the least gain of score that a move must bring; the levels of clock
# buffers above a leaf that may be resized, except in the first rounds (port_balance_wide_rounds), where any
# clock buffer above a leaf short of its gate may be; the sizes that a clock buffer may take; the distance
# from a leaf's driver within which it may take another net of its gated clock as its input, the distance to
# that net's nearest cell within which it may (a moved pin is timed without its new wire), and the nearest
# such nets tried; the delay buffers that may go ahead of a gate leaf
set port_balance_moves 80
set port_balance_rounds 9
set port_balance_ends 5
set port_balance_per_step 4
set port_balance_least_gain 0.001
set port_balance_levels 3
set port_balance_wide_rounds 9
set port_balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set port_balance_reach 150.0
set port_balance_pin_reach 40.0
set port_balance_inputs 8
set port_balance_delay_cells {sg13g2_buf_1 sg13g2_buf_2}
# Clock buffer area that the search may add, in all, in the branches that run at idle (above every clock gate,
# since the coarse gates are closed at idle). The idle power target of release 2.0 leaves 0.034 mW over the
# routed layout before this stage (1.796 mW against 1.83), and a first search of this kind added 0.017 mW for
# 90.7 um2 (make check-idle-power), about 0.19 uW for each um2; 150 um2 is about 0.028 mW.
set port_balance_idle_area 150.0
# Hold repaired to this margin where the later clocks took it below
set balance_hold_margin 0.06

# Timing repair, with the SRAM clock pins held to a wider hold margin
set hold_uncertainty 0.05
set hold_margin 0.08
set sram_hold_margin 0.05

# Routing
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The routed repair keeps 0.15 ns of hold, and the scan inputs are timed 0.15 ns early for hold, because the
# global routes read hold paths at the fast corner up to 0.1 ns better than sign-off's minimum-RC extraction did
set routed_hold_margin 0.15
set scan_input_hold_margin 0.15
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_iterations 64
