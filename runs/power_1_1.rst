Release 1.1 power by unit, clock gate and clock-tree level
==========================================================

This run records where the standard-cell power of release 1.1 goes, before any RTL change of release 2.0
(architecture, "Release 2.0: full-load power recovery", order of work 1). Every figure below is at the typical
corner on the routed 1.1 netlist with its extracted wires, from the workload's full-load and idle windows.

What was run
------------

The 1.1 layout was rebuilt in a checkout of commit 2066453 ("Record release 1.1 and bring the README to it"). It
differs from the release commit 98e6a6c only in the README, run records, tool notes and the place where the
Makefile defines ``ECO`` and ``ECO_BUILD``, so it builds the same layout. ``make eco-finish THREADS=4`` rebuilt
release 1.0, whose final DEF matched the checksum recorded in eco/release_1_0.sha256, and then the ECO layout
(``build/karst_dly_eco/final.def`` and ``final.v``). In that checkout, with ``REL11`` the checkout and ``CHECKS`` a
folder of your own, the idle-power check ran with the variables that the ``signoff`` recipe passes for the ECO
layout::

    make check-idle-power CHECKS_BUILD=$CHECKS CHECK_THREADS=4 POWER_NETLIST=build/karst_dly_eco/final.v \
      POWER_LAYOUT=build/karst_dly_eco/final.def RTL_FILES='$(ECO_RTL_FILES)'

    idle-power: load: standard cells 57.020 mW (registers 35.160, logic 4.823, clock tree 17.037), macros 27.489 mW, 100.0% of pins annotated
    idle-power: idle: standard cells 1.740 mW (registers 0.841, logic 0.008, clock tree 0.892), macros 0.005 mW, 100.0% of pins annotated
    PASS idle-power 3.1%

This reproduces the 1.1 figures, 57.0 mW at full load and 1.74 mW idle. The breakdown then ran from this
checkout on the activity and power log that the check left in its folder::

    make power-groups CHECKS_BUILD=$CHECKS CHECK_THREADS=4 \
      POWER_GROUPS_NETLIST=$REL11/build/karst_dly_eco/final.v POWER_GROUPS_LAYOUT=$REL11/build/karst_dly_eco/final.def \
      POWER_GROUPS_ACTIVITY=$CHECKS/idle_power POWER_GROUPS_OUT=$CHECKS/power_groups

    power-groups: netlist .../final.v holds the same 218241 cells and 237590 pin connections
    power-groups: load window: load.saif, 100.0% of pins annotated, standard cells 57.020 mW against 57.020 mW from the idle-power check (0.00% apart)
    power-groups: idle window: idle.saif, 100.0% of pins annotated, standard cells 1.740 mW against 1.740 mW from the idle-power check (0.00% apart)
    PASS power-groups 57.020mW full load, 1.740mW idle, equal to the idle-power check's

It extracts the wires again and computes power with ideal clocks, as the idle-power check does. With propagated
clock slews the full-load window comes to 56.283 mW. The tables are in ``power_groups.rpt`` and the list of all
127 clock gates in ``clock_gates.rpt``, in the output folder.

Power by unit
-------------

A clock cell is counted in a unit when every flip-flop that it drives lies in that unit. The rest of the tree
is counted as shared.

.. table:: Standard-cell power by top unit in mW

   ===================  =========  ==========  =====  =========  =====  =====  =====
   Unit                 Registers  Clock tree  Logic  Full load  Share  Idle   Share
   ===================  =========  ==========  =====  =========  =====  =====  =====
   ``u_resid_dec1``     9.361      3.256       0.238  12.855     22.5%  0.003  0.2%
   ``u_resid_dec0``     9.283      3.314       0.244  12.841     22.5%  0.003  0.2%
   ``u_corner_wr``      8.471      3.104       0.285  11.860     20.8%  0.003  0.2%
   ``u_corner_buf``     2.489      1.923       0.280  4.692      8.2%   0.003  0.2%
   shared clock tree    0          2.755       0      2.755      4.8%   0.279  16.0%
   ``u_line_seq``       1.512      0.777       0.063  2.351      4.1%   0.269  15.4%
   ``g_lane[0..3]``     2.409      1.104       3.604  7.117      12.5%  0.004  0.2%
   ``u_node_store``     0.446      0.369       0.001  0.816      1.4%   0.002  0.1%
   ``u_table_ctrl``     0.535      0.241       0.001  0.776      1.4%   0.773  44.4%
   ``u_out_stage``      0.392      0.055       0.106  0.554      1.0%   0      0
   ``u_ahb_slave``      0.250      0.128       0      0.378      0.7%   0.378  21.7%
   reset synchronizers  0.012      0.012       0      0.024      0.0%   0.024  1.4%
   total                35.160     17.037      4.823  57.020     100%   1.740  100%
   ===================  =========  ==========  =====  =========  =====  =====  =====

The two residual decoders and the corner writer draw 37.6 mW, 65.8% of the full-load window. The four lanes,
where the logic sits, draw 7.1 mW. In the idle window the coarse gates are closed, and the power is that of the
ungated registers of ``u_table_ctrl``, ``u_ahb_slave`` and ``u_line_seq`` with the trunk of the tree.

Power by clock gate
-------------------

Each row holds the flip-flops whose nearest gate above is the one named, with that gate and the clock cells
between it and the next gate or flip-flop. The rows of a port hold the trunk of the tree as well. The enable
duty is the share of the full-load window in which the enable is high, and the open share is the share of
cycles in which the gated clock runs.

.. table:: Full-load and idle power by clock gate in mW

   ===============================  =====  ======  =======  =====  =========  ==========  =====  ======  =========  =====
   Nearest gate                     Gates  Flops   Enable   Open   Clock      Registers   Gates  Tree    Full load  Idle
                                                   duty            pins
   ===============================  =====  ======  =======  =====  =========  ==========  =====  ======  =========  =====
   ``u_cg_seq``, no fine gate       1      8,402   1.000    1.000  28.073     28.589      0.006  11.903  40.498     0.008
   ``u_cg_lane``, no fine gate      1      615     1.000    1.000  1.846      2.801       0.005  1.512   4.318      0.002
   ``u_cg_buf``, no fine gate       1      256     0.928    0.928  0.748      0.891       0.006  1.533   2.430      0.002
   fine gates under ``u_cg_buf``    88     512     0.800    0.800  1.230      1.598       0.256  0.467   2.321      0
   ``clk_core``, no gate            0      147     -        -      0.577      0.579       0      0.694   1.274      1.275
   ``u_cg_store``, no fine gate     1      130     1.000    1.000  0.427      0.446       0.006  0.458   0.910      0.001
   ``clk_fab``, no gate             0      145     -        -      0.254      0.254       0      0.145   0.399      0.399
   fine gates on ``clk_core``       32     188     0        0      0          0           0.044  0       0.045      0.044
   fine gates on ``clk_fab``        3      15      0        0      0          0           0.002  0       0.002      0.002
   total                            127    10,410  -        -      33.156     35.160      0.324  16.713  52.197     1.732
   ===============================  =====  ======  =======  =====  =========  ==========  =====  ======  =========  =====

The 123 fine gates hold 715 flip-flops, 5.8 each. The 88 under ``u_cg_buf`` are open in 80% of cycles, and the
35 others stayed closed through the window. The 49 spare flip-flops have no clock and draw no power.

Register groups
---------------

The named groups are matched by instance name (``u_resid_dec*.u_predict.heads[*``,
``u_corner_wr.g_queue[*].u_queue.entry_*`` and ``u_resid_dec*.u_window.ring[*``). Clock-pin power is the
internal power of each flip-flop with its data pins held still. Its leaf is its share of the leaf cell and net
that clock it. The load share is the mean share of the window in which the select of its hold multiplexer
asks for a load, and the last column is the clock-pin and leaf power of the cycles without a load.

.. table:: Register groups behind ``u_cg_seq`` with no fine gate, full-load window, in mW

   =========================  =====  ======  ==========  =====  =========  ===========  =====  ============
   Group                      Flops  Leaves  Clock pins  Leaf   Registers  Hold muxes   Load   Without a
                                                                                        share  load
   =========================  =====  ======  ==========  =====  =========  ===========  =====  ============
   column heads               4,096  540     14.283      4.100  14.320     4,085        0.008  18.190
   staging-queue entries      2,592  354     8.190       2.651  8.252      2,483        0.009  10.299
   window rings               512    76      1.592       0.526  1.614      502          0.013  2.049
   named groups               7,200  970     24.065      7.277  24.186     7,070        -      30.538
   ``u_resid_dec*`` queue     232    46      0.727       0.231  0.760      53           0.005  0.217
   =========================  =====  ======  ==========  =====  =========  ===========  =====  ============

The hold multiplexers of the named groups draw 0.063 mW, since their inputs rarely move. The named groups hold
the power of the block: ``u_cg_seq`` with no fine gate carries 40.5 mW of the 57.0, and 31.3 mW of it is the
clock pins and leaf tree of these 7,200 flip-flops, which load in about 1% of cycles.

Clock tree by level
-------------------

Level 1 is the first cell after the port. Arrivals are at typical with propagated clocks.

.. table:: Clock tree by level

   =========  =========  =====  =========  =======  ==============  =====  ===============
   Clock,     Repeaters  Gates  Full load  Idle     Output arrival  Flops  Clock-pin
   level                        (mW)       (mW)     (ns)                   arrival (ns)
   =========  =========  =====  =========  =======  ==============  =====  ===============
   core 1     1          0      0.010      0.010    0.079           0      -
   core 2     1          3      0.022      0.008    0.159 to 0.236  0      -
   core 3     6          0      0.110      0.004    0.278 to 0.358  0      -
   core 4     14         1      0.282      0.015    0.383 to 0.590  0      -
   core 5     12         0      0.225      0.012    0.443 to 0.708  0      -
   core 6     9          0      0.127      0.018    0.503 to 0.764  0      -
   core 7     14         0      0.221      0.022    0.562 to 0.895  0      -
   core 8     23         0      0.247      0.028    0.623 to 1.066  0      -
   core 9     41         0      0.578      0.049    0.683 to 1.152  0      -
   core 10    123        0      1.631      0.054    0.742 to 1.294  0      -
   core 11    635        0      5.781      0.076    0.801 to 1.431  3,787  1.327 to 1.438
   core 12    684        11     5.509      0.111    0.879 to 1.484  5,130  1.334 to 1.486
   core 13    55         37     0.585      0.157    0.967 to 1.439  160    1.316 to 1.373
   core 14    131        72     0.683      0.180    1.077 to 1.522  426    1.310 to 1.524
   core 15    123        0      0.599      0        1.236 to 1.548  617    1.489 to 1.551
   core 16    4          0      0.074      0        1.364 to 1.370  0      -
   core 17    17         0      0.206      0        1.458 to 1.473  130    1.458 to 1.476
   fabric 1   1          0      0.010      0.010    0.091           0      -
   fabric 2   4          0      0.012      0.012    0.221 to 0.243  0      -
   fabric 3   4          3      0.030      0.030    0.307 to 0.336  0      -
   fabric 4   23         0      0.095      0.095    0.388 to 0.430  160    0.389 to 0.432
   =========  =========  =====  =========  =======  ==============  =====  ===============

The coarse gates ``u_cg_seq``, ``u_cg_buf`` and ``u_cg_store`` sit at level 2 and ``u_cg_lane`` at level 4. The ten
SRAM clock pins hang on levels 4 and 5 (0.460 to 0.748 ns). Levels 11 and 12, the leaves of most registers,
draw 11.3 of the tree's 17.0 mW.

The plan's estimate
-------------------

.. table:: The plan's estimate against this run

   ==================================================  ================  =====================================
   Figure                                              Plan              This run
   ==================================================  ================  =====================================
   Registers, clock tree, logic (mW)                   35.2, 17.0, 4.8   35.160, 17.037, 4.823
   Flip-flops on ``u_cg_seq`` with no fine gate        8,402             8,402
   Column heads, staging-queue bits, window rings      4,096, 2,592,     4,096, 2,592, 512
                                                       512
   Fine gates, flip-flops each                         123, 6            123, 5.8
   Clock-pin energy of a flip-flop (pJ a cycle)        0.022             0.033 to 0.044 as the power tool
                                                                         counts it, 0.037 on average
   Clock pins of the named groups (mW)                 about 13          24.07
   Leaf tree of the named groups (mW)                  about 6           7.28
   Both, in cycles without a load (mW)                 -                 30.54
   New gates (mW)                                      about 1           about 1.3 (estimate)
   Saving (mW)                                         about 18          about 29 (estimate)
   ==================================================  ================  =====================================

The plan is confirmed in where the power goes and corrected in size. The groups and their counts are as the plan
states, and they are clocked in every cycle of a line while they load in about 1% of them. Their clock pins
cost 24.07 mW where the plan expected 13, because the power tool counts the clock pin of a scan flip-flop at
0.033 to 0.044 pJ a cycle. The clock pin of ``sg13g2_sdfrbpq_1`` has tables for its states and one table
without a state condition, each about 0.022 pJ a cycle. The tool adds the unconditioned table in full to the
table of the matching state, weighting the states by the duties of D and Q taken as independent. Setting the
pin duties of one column head (``u_resid_dec0.u_predict.heads[0]``) with the data held still gave 0.044 pJ with
D equal to Q, 0.022 pJ with D and Q unequal, and 0.033 pJ with both at a duty of 0.5. Counted at the tables'
0.022 pJ, the named groups' clock pins would cost 14.3 mW, close to the plan. The idle-power check and the 2.0
target of 45.6 mW use the same tool, so the saving counts at the higher figure there.

The cost of the new gates is estimated from the 32 closed fine gates on ``clk_core``, which draw 1.37 uW each
with their clock running. One gate for every 8 of the 7,200 flip-flops gives 900 gates and 1.2 mW, and one
gate in place of each of their 970 leaf cells gives 1.3 mW. The saving is then about 30.5 mW less 1.3 mW, about
29 mW, which puts the full-load window near 28 mW against the 45.6 mW target. The named groups draw almost
nothing in the idle window, since ``u_cg_seq`` is closed there (0.008 mW behind it), so leaf gates on them
cannot lower the idle power and must not add to it.

Checks of the breakdown
-----------------------

The breakdown fails unless each window's standard-cell total is within 1% of the idle-power check's figure in
the same folder, the activity reaches at least 99.9% of the pins, and the check's power log names a design of
the same instance count. Its own sums of registers, clock tree and logic must equal the power report's groups,
and its clock tree by level and by gate must add up to the clock tree's total. It was seen to fail on a missing
activity file, on activity of another design (the ``dut`` scope renamed in a copy of ``load.saif``) and, in
``make power-groups-selftest``, on the idle window's activity given as the full-load window's::

    FAIL power-groups - missing file .../missing_activity/load.saif
    FAIL power-groups - only 0.0% of pins have activity in the load window, so .../foreign_activity/load.saif was not traced on this netlist
    selftest: power_groups refused its bad input: FAIL power-groups 1.740mW in the load window against 57.020 mW from the idle-power check, more than 1% apart

What was not measured
---------------------

Only the typical corner was measured, with ideal clocks as in the idle-power check. The SRAMs (27.489 mW at full
load) are left out of every standard-cell figure and were not broken down. The sign-off power over the workload
(52.8 mW) was not run again, and no sign-off ran. The saving and the cost of the new gates are estimates. They
assume that a gated flip-flop is clocked only in the cycles in which it loads, take the load share from the
duty of the hold multiplexer's select rather than from counted edges, and leave out the 130 flip-flops of the
named groups that have no hold multiplexer. The tool's counting of the clock-pin tables was checked on one
column-head flip-flop. The 2.0 layout has not been measured.
