run,stage,source,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
1,route,signoff slack and electrical,1.998,0.000,-0.021,0,0,1258139,first_signoff.rst
2,route,signoff slack and electrical,2.284,0.000,0.068,0,0,1257272,first_signoff.rst
3,signoff,signoff whole run,1.547,0.000,0.078,0,0,1257319,first_signoff.rst
4,signoff,signoff whole run,1.547,0.000,0.078,0,0,1257319,first_signoff.rst
5,signoff,signoff whole run at RTL freeze,1.935,0.000,0.051,0,0,1262873,rtl_freeze_signoff.rst
6,signoff,signoff whole run with --record after spare cells and new SRAM clock feeds,2.163,0.000,0.045,0,0,1273565,release_1_0.rst
7,signoff,release 1.0: make signoff with --release on a clean checkout,2.163,0.000,0.045,0,0,1273565,release_1_0.rst
8,signoff,release 1.1 whole run with --record after the metal patch (karst_dly_eco),2.163,0.000,0.045,0,0,1273565,eco_1_1.rst
9,signoff,release 1.1: make signoff with --release of both configurations on a clean checkout,2.163,0.000,0.045,0,0,1273565,release_1_1.rst
10,route,release 2.0 trial a: one tree call on every clock net,0.771,0.000,-0.119,0,0,1222719,clock_tree_2_0.rst
11,route,release 2.0 trial b: trees in two calls behind leaf gates of 8 pins,1.327,0.000,0.101,0,0,1173131,clock_tree_2_0.rst
12,route,release 2.0 trial c: leaf gates of at most 4 pins,1.254,0.000,0.066,0,0,1201378,clock_tree_2_0.rst
13,route,release 2.0 trial d: port register leaves balanced on the global routes,1.076,0.000,0.090,0,0,1206984,clock_tree_2_0.rst
14,route,release 2.0 trial e: SRAM advance buffers (commit bcaf7c8),1.074,0.000,0.093,0,0,1201862,clock_tree_2_0.rst
15,balance,release 2.0 trial f: port register leaves balanced on the extraction (commit 377f5df),1.074,0.000,0.068,0,0,1202234,clock_tree_2_0.rst
16,signoff,release 2.0 whole run with --record (layout of commit 7bde91b),1.059,0.000,0.064,0,0,1202234,signoff_2_0.rst
17,signoff,release 2.0: make signoff with --release on a clean checkout of 932591d (SIGNOFF PASS; make equiv without an answer on gate copies),1.059,0.000,0.064,0,0,1202234,release_2_0.rst
18,signoff,release 2.0: make signoff with --release on a clean checkout of a7c05cd (SIGNOFF PASS; check-util and check-clocks listed misses),1.059,0.000,0.064,0,0,1202234,release_2_0.rst
19,balance,release 2.0 trial g1: balance search scored on the spread alone (sign-off's parasitics),1.056,0.000,0.074,0,0,1201848,clock_tree_2_0.rst
20,balance,release 2.0 trial g2: balance search with a window score,1.057,0.000,0.074,0,0,1201851,clock_tree_2_0.rst
21,balance,release 2.0 trial g3: sizes of any buffer above a leaf in three rounds,1.058,0.000,0.072,0,0,1202055,clock_tree_2_0.rst
22,balance,release 2.0 trial g4: four rounds (cell area not measured),1.133,0.000,0.115,0,0,-,clock_tree_2_0.rst
23,balance,release 2.0 trial g5: the list of flow/balance_moves.txt of commit 2fb4fa5 replayed,1.096,0.000,0.110,0,0,1204255,clock_tree_2_0.rst
24,signoff,release 2.0 trial g5: make signoff with --release on a clean checkout of 9950bbd (SIGNOFF PASS; check-util check-idle-power check-clocks fail; taken out in bb2f6c4),1.097,0.000,0.116,0,0,1204255,clock_tree_2_0.rst
25,balance,release 2.0 trial h1: search with no clock buffer area added at idle (cell area not measured),1.094,0.000,0.074,0,0,-,clock_tree_2_0.rst
26,balance,release 2.0 trial h2: 100 um2 at idle and three levels (stopped after round 2; not routed to its end),-,-,-,-,-,-,clock_tree_2_0.rst
27,balance,release 2.0 trial h3: 60 um2 at idle and any level in rounds 1 and 2 (cell area not measured),1.070,0.000,0.074,0,0,-,clock_tree_2_0.rst
28,balance,release 2.0 trial h4: 100 um2 at idle and any level in rounds 1 and 2 (replayed: idle 1.813 mW; cell area not measured),1.058,0.000,0.074,0,0,-,clock_tree_2_0.rst
29,balance,release 2.0 trial h5: h4 and two rounds at 130 um2 and any level (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
30,balance,release 2.0 trial h6: h5 and two rounds at 150 um2 with new inputs within 80 um (no move found),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
31,balance,release 2.0 trial h7: h5 and a round by hand (early clk_fab gates on one new buffer; clkleaf_15 one size down),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
32,balance,release 2.0 trial h8: h5 and a round by hand (a new buffer for each early clk_fab gate),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
33,balance,release 2.0 trial h9: h7's buffer and two rounds of search; the list of flow/balance_moves.txt,1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
34,signoff,release 2.0: make signoff with --release on a clean checkout of 0fcffbb (SIGNOFF PASS; check-util and check-clocks fail on listed misses),1.089,0.000,0.077,0,0,1202009,release_2_0.rst
35,balance,release 2.0 trial h10: h9 and clkleaf_15 below clkleaf_13 (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
36,balance,release 2.0 trial h11: h9 and clkleaf_15 below clkleaf_11 (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
37,balance,release 2.0 trial h12: h10 with the new clk_fab buffer at the gate copy's place (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
38,balance,release 2.0 trial h13: h9 and the parents of clkleaf_15 and of the early clk_fab leaves one size down (cell area not measured),1.089,0.000,0.094,0,0,-,clock_tree_2_0.rst
39,balance,release 2.0 trial h14: h9 and clkleaf_15 up and the early clk_fab parents down (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
40,balance,release 2.0 trial h15: h9 and the parent of clkleaf_15 and two clk_fab parents down (cell area not measured),1.089,0.000,0.094,0,0,-,clock_tree_2_0.rst
41,balance,release 2.0 trial h16: h9 and clkleaf_15 up and eight early clk_fab leaves down (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
42,balance,release 2.0 trial h17: h9 and clkleaf_15 up and six early clk_fab leaves down (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
43,balance,release 2.0 trial h18: h9 and clkleaf_15 up and eleven clk_fab leaves down (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
44,balance,release 2.0 trial h19: h9 and clkleaf_15 up and three early clk_fab leaves up (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
45,balance,release 2.0 trial h20: h9 and clkleaf_15 up and six early clk_fab leaves up (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
46,balance,release 2.0 trial h21: h19 and two late clk_fab leaves down (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
47,balance,release 2.0 trial h22: h9 and clkleaf_15 one size up; the list of flow/balance_moves.txt,1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
48,signoff,release 2.0: make signoff with --release on a clean checkout of 399abc1 (SIGNOFF PASS; check-util and check-clocks fail on listed misses),1.089,0.000,0.077,0,0,1202015,release_2_0.rst
49,balance,release 2.0 trial i1: h22 and the lowest register of the clockgate$_1 copy onto clockgate$_1 (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
50,balance,release 2.0 trial i2: h22 and the clockgate$_1 copy moved 7.7 um west (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
51,balance,release 2.0 trial i3: h22 and five early clk_fab leaves moved 8 um from their registers (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
52,balance,release 2.0 trial i4: h22 and the clockgate$_1 copy listed 11 um south and turned (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
53,balance,release 2.0 trial i5: h22 and port_balance_1 moved 11 um north (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
54,balance,release 2.0 trial i6: h22 and port_balance_1 moved 19 um north (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
55,balance,release 2.0 trial i7: h22 and the clockgate$_1 copy turned in its place (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
56,balance,release 2.0 trial i8: i7 and the copy's furthest register one row nearer; the list of flow/balance_moves.txt (cell area not measured),1.089,0.000,0.075,0,0,-,clock_tree_2_0.rst
57,signoff,release 2.0: make signoff with --release on a clean checkout of eb57bb0 (SIGNOFF PASS; check-util fails on its listed miss; every other project check passes),1.089,0.000,0.077,0,0,1202015,release_2_0.rst
58,signoff,release 2.0: make signoff with --release on a clean checkout of a64312e (the layout of eb57bb0 with the frozen-outline utilization check); SIGNOFF PASS and every project check passes,1.089,0.000,0.077,0,0,1202015,release_2_0.rst
59,place,release 3.0 measurement: the 2.0 RTL synthesized and placed at 8.333 ns (commit 119f4df; store read -1.734 ns; every other class positive),-1.734,-221.329,-,-,-,-,speed_3_0.rst
60,route,release 3.0: store read every other cycle (commit ee65f11); routed with the flow's own extraction,0.698,0.000,0.083,0,0,-,speed_3_0.rst
61,signoff,release 3.0: make signoff with --record on the working checkout of 4612f25 (SIGNOFF OPEN; bench coverage mutants and gatesim open on the mute_reset run; every project check passes),0.562,0.000,0.099,0,0,1193792,release_3_0.rst
62,signoff,release 3.0: make signoff with --release on a clean checkout of 5cc3c36 (SIGNOFF FAIL on the four open checks only; record 22 of 22; every project check passes),0.562,0.000,0.099,0,0,1193792,release_3_0.rst
63,signoff,release 3.0: make signoff with --release on a clean checkout of 62f5b77 (the layout of 5cc3c36 with the store model's settling check); the same verdicts,0.562,0.000,0.099,0,0,1193792,release_3_0.rst
64,route,release 3.1: store pins cleared on a clocked core reset taken from the synchronizer's first stage (commit 271a77d; balance list ad90e34); the route stage's extraction,0.406,0.000,0.072,0,0,-,release_3_1.rst
65,signoff,release 3.1: make signoff with --record on a clean clone of 72290b6 (the layout of run 64; SIGNOFF FAIL on crossings: the synchronizer's first stage feeds a second flip-flop; every project check passes),0.377,0.000,0.052,0,0,1197264,release_3_1.rst
66,route,release 3.1: the clocked clear taken from the second stage (commit e02e0ad); balance list by the search (a4e528d),0.506,0.000,0.053,0,0,-,release_3_1.rst
67,signoff,release 3.1: make signoff with --record in the working checkout of a4e528d (rebuilt fails on the views of run 64; make check-clocks fails: u_cg_buf gated flip-flops +0.110 / +0.051 ns from ungated),0.358,0.000,0.087,0,0,1193870,release_3_1.rst
68,balance,release 3.1: four trials of a round 5 on the clock tree of u_cg_buf on the routed layout of run 66 (the last taken: u_cg_buf apart +0.039 / +0.034 ns),0.479,-,0.087,-,0,-,release_3_1.rst
69,signoff,release 3.1: make signoff with --record in the working checkout of 5cab8b9 (SIGNOFF OPEN; bench coverage mutants and gatesim open on the mute_reset run; every project check passes),0.358,0.000,0.087,0,0,1193883,release_3_1.rst
70,signoff,release 3.1: make signoff with --release on a clean clone of 38070fa (SIGNOFF FAIL on the four open checks only; record 22 of 22; every project check passes; 2435 s),0.358,0.000,0.087,0,0,1193883,release_3_1.rst
