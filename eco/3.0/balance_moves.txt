# Karst-DLY balance moves, one per line: round, kind (size, input, delay, place), cell, and its new size, input
# net, delay buffer or place. Written by the balance stage's search (make balance-search, flow/balance.tcl) for
# the routed layout whose sha256 is the base; the balance stage replays them round by round.
base 8a021f5e78a83c9a79869552c2b27c771e847912391d956e44ad9f8158613446
rounds 5
1 size clkbuf_5_0_0_clk_core sg13g2_buf_8
1 size clkbuf_4_3_0__000652_ sg13g2_buf_4
1 size clkbuf_5_4__f__000652_ sg13g2_buf_4
1 input clkleaf_234 clkleaf_271_net
1 size clkbuf_4_5_0__000652_ sg13g2_buf_4
1 size clkbuf_5_0_0__000652_ sg13g2_buf_4
1 size clkbuf_7_1_0_clk_core sg13g2_buf_4
1 input clkleaf_235 clkleaf_271_net
1 input {clockgate$_2} clknet_leaf_0_clk_fab
1 size clkbuf_3_3_0_clk_fab sg13g2_buf_16
1 size clkbuf_7_1_0_clk_core sg13g2_buf_2
1 size clkbuf_3_1_0__000652_ sg13g2_buf_16
1 input clkleaf_268 clknet_leaf_0__000652_
1 size clkbuf_leaf_11_clk_core sg13g2_buf_4
1 size clkbuf_7_0_0_clk_core sg13g2_buf_16
1 input clkleaf_21 clknet_leaf_2_clk_core
1 input clkleaf_268 clknet_leaf_24__000652_
1 size clkleaf_271 sg13g2_buf_4
1 size clkbuf_5_0_0_clk_core sg13g2_buf_16
1 input clkleaf_22 clknet_leaf_12_clk_core
1 input clkleaf_268 clknet_leaf_0__000652_
1 size clkbuf_leaf_37__000652_ sg13g2_buf_4
1 input clkleaf_260 clknet_leaf_0__000652_
1 size clkbuf_6_10__f__000652_ sg13g2_buf_16
1 size clkbuf_leaf_3_clk_core sg13g2_buf_8
1 input clkleaf_234 clknet_leaf_11__000652_
1 size clkbuf_leaf_24__000652_ sg13g2_buf_16
1 size clkbuf_8_0_0_clk_core sg13g2_buf_16
1 size clkbuf_4_0_0_clk_core sg13g2_buf_2
1 size clkbuf_leaf_10_clk_core sg13g2_buf_8
1 input clkleaf_13 clknet_leaf_9_clk_core
1 size clkleaf_260 sg13g2_buf_1
1 input clkleaf_267 clknet_leaf_0__000652_
1 size clkleaf_267 sg13g2_buf_1
1 size clkleaf_47 sg13g2_buf_4
1 size clkbuf_leaf_4_clk_core sg13g2_buf_4
1 size clkbuf_leaf_11__000652_ sg13g2_buf_16
1 size clkbuf_6_17__f__000652_ sg13g2_buf_4
1 input clkleaf_346 clknet_leaf_36__000652_
1 size clkleaf_77 sg13g2_buf_4
1 size clkbuf_leaf_14_clk_core sg13g2_buf_8
1 size clkbuf_6_0_0_clk_core sg13g2_buf_16
1 size clkleaf_77 sg13g2_buf_8
1 size clkbuf_5_2_0__000652_ sg13g2_buf_16
1 size clkbuf_leaf_23__000652_ sg13g2_buf_16
1 input clkleaf_259 clknet_leaf_0__000652_
1 size clkbuf_10_8_0_clk_core sg13g2_buf_2
1 size clkbuf_5_6__f__000652_ sg13g2_buf_16
1 input clkleaf_358 clknet_leaf_36__000652_
1 size clkbuf_5_3_0__000652_ sg13g2_buf_16
1 size clkbuf_8_1_0_clk_core sg13g2_buf_2
1 input clkleaf_235 clknet_leaf_11__000652_
1 size clkbuf_leaf_21__000652_ sg13g2_buf_4
1 size clkbuf_3_0_0_clk_core sg13g2_buf_2
1 size clkleaf_51 sg13g2_buf_1
1 size clkbuf_2_0_0__000652_ sg13g2_buf_16
1 size clkbuf_3_0_0_clk_core sg13g2_buf_1
1 input clkleaf_193 clknet_leaf_16__000652_
2 size clkbuf_8_0_0_clk_core sg13g2_buf_8
2 size clkbuf_4_2_0__000652_ sg13g2_buf_16
2 size clkbuf_leaf_10_clk_core sg13g2_buf_4
2 size clkleaf_22 sg13g2_buf_1
2 size clkbuf_3_1_0__000652_ sg13g2_buf_8
2 size clkbuf_11_6__f_clk_core sg13g2_buf_2
2 input clkleaf_12 clknet_leaf_9_clk_core
2 size clkbuf_3_0_0_clk_core sg13g2_buf_2
2 size clkbuf_leaf_9_clk_core sg13g2_buf_8
3 size clkbuf_6_0_0_clk_core sg13g2_buf_8
3 size clkbuf_leaf_11_clk_core sg13g2_buf_2
3 size clkbuf_11_6__f_clk_core sg13g2_buf_1
3 size clkleaf_222 sg13g2_buf_4
3 size clkbuf_3_0_0_clk_core sg13g2_buf_1
3 size clkbuf_11_7__f_clk_core sg13g2_buf_1
3 size clkbuf_4_2_0__000652_ sg13g2_buf_8
3 size clkbuf_10_5__f_clk_core sg13g2_buf_16
3 size clkbuf_8_1_0_clk_core sg13g2_buf_4
3 size clkbuf_11_11__f_clk_core sg13g2_buf_2
3 size clkbuf_5_6__f__000652_ sg13g2_buf_8
3 size clkleaf_259 sg13g2_buf_1
3 size clkbuf_9_0_0_clk_core sg13g2_buf_16
4 size clkleaf_27 sg13g2_buf_1
4 size clkleaf_48 sg13g2_buf_4
4 size clkbuf_10_4_0_clk_core sg13g2_buf_4
4 size clkbuf_9_2_0_clk_core sg13g2_buf_2
4 input clkleaf_13 clknet_leaf_10_clk_core
4 size clkbuf_3_0_0_clk_core sg13g2_buf_2
4 size clkbuf_11_11__f_clk_core sg13g2_buf_1
4 size clkbuf_11_7__f_clk_core sg13g2_buf_2
4 size clkbuf_leaf_17__000652_ sg13g2_buf_16
4 input clkleaf_11 clknet_leaf_10_clk_core
