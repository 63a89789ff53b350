Release 2.0 power by unit, clock gate and clock-tree level
==========================================================

This run measures the layout of release 2.0 the way the release 1.1 power record measured 1.1, and compares
the two. The layout is that of commit bcaf7c8 ("Clock tree of release 2.0: gates at the leaves, pins and
arrival of release 1.1"), trial e of the release 2.0 clock tree trials. Every figure is at the typical corner
on the routed netlist with its extracted wires, from the workload's full-load and idle windows.

Release layout
--------------

The tables below are of trial e. The layout of release 2.0 is trial f, which adds the balance stage: 41 delay
buffers ahead of early port register leaves. The same two runs on it (build of commit 7bde91b, final DEF sha256
16fe2b1f...e90) gave::

    idle-power: load: standard cells 32.745 mW (registers 12.268, logic 4.640, clock tree 15.837), macros 27.489 mW, 100.0% of pins annotated
    idle-power: idle: standard cells 1.798 mW (registers 0.840, logic 0.006, clock tree 0.952), macros 0.005 mW, 100.0% of pins annotated
    PASS idle-power 5.5% of 32.745 mW at full load, 1.798 mW idle
    PASS power-groups 32.745mW full load, 1.798mW idle, equal to the idle-power check's

Only the clock tree moved: +0.091 mW at full load and +0.002 mW idle, in the repeaters that drive leaves (401
against 360, 4.626 mW against 4.535 mW), of which ``u_out_stage``, whose registers drive the delay bus, took
0.088 mW (clock tree 0.230 mW against 0.142 mW) and ``u_line_seq`` 0.002 mW. Registers, logic, gates, leaf
repeaters and every named group keep the figures of trial e. Full load is 57.4% of 1.1's 57.020 mW, and idle is 0.032 mW inside its
bound of 1.83 mW.

What was run
------------

With ``LAYOUT`` the folder that holds ``final.def`` and ``final.v`` of that commit and ``CHECKS`` a folder of
your own, the idle-power check ran from the project's checkout with its default of 3 threads::

    make check-idle-power CHECKS_BUILD=$CHECKS POWER_NETLIST=$LAYOUT/final.v POWER_LAYOUT=$LAYOUT/final.def

    idle-power: load: standard cells 32.654 mW (registers 12.268, logic 4.640, clock tree 15.746), macros 27.489 mW, 100.0% of pins annotated
    idle-power: idle: standard cells 1.796 mW (registers 0.840, logic 0.006, clock tree 0.950), macros 0.005 mW, 100.0% of pins annotated
    PASS idle-power 5.5% of 32.654 mW at full load, 1.796 mW idle

The breakdown then ran on the activity and power log that the check left, with ``OUT`` a second folder::

    make power-groups CHECKS_BUILD=$OUT POWER_GROUPS_NETLIST=$LAYOUT/final.v POWER_GROUPS_LAYOUT=$LAYOUT/final.def \
      POWER_GROUPS_ACTIVITY=$CHECKS/idle_power POWER_GROUPS_OUT=$OUT/power_groups20

    power-groups: netlist .../final.v holds the same 215114 cells and 218472 pin connections
    power-groups: load window: load.saif, 100.0% of pins annotated, standard cells 32.654 mW against 32.654 mW from the idle-power check (0.00% apart)
    power-groups: idle window: idle.saif, 100.0% of pins annotated, standard cells 1.796 mW against 1.796 mW from the idle-power check (0.00% apart)
    PASS power-groups 32.654mW full load, 1.796mW idle, equal to the idle-power check's

With propagated clock slews the full-load window comes to 32.287 mW. The tables are in ``power_groups.rpt``
and every gate is listed in ``clock_gates.rpt``, in the output folder.

The breakdown ran on the 2.0 netlist without a fix. It now also names the kind of each fine gate (a gate of
the ``clock_gate`` wrapper, whose cell is ``u_icg``, a gate that synthesis inferred, or a copy that the
clock-tree step made and named ``<gate>_part_N``), sums the gates by kind, gives the share of cycles in which
each register group is clocked, and sorts the clock tree by what each cell drives. Run again on the 1.1
activity and layout, it gives every figure of the 1.1 record unchanged, with its fine gates now named
inferred gates::

    PASS power-groups 57.020mW full load, 1.740mW idle, equal to the idle-power check's

``make power-groups-selftest`` on the 2.0 activity still refuses the idle window given as the full-load one::

    selftest: power_groups refused its bad input: FAIL power-groups 1.796mW in the load window against 32.654 mW from the idle-power check, more than 1% apart

Power by unit
-------------

A clock cell is counted in a unit when every flip-flop that it drives lies in that unit. The rest of the tree
is counted as shared.

.. table:: Standard-cell power by top unit in mW

   ===================  =========  ==========  =====  =========  =====  =====  =====  =========
   Unit                 Registers  Clock tree  Logic  Full load  Share  Idle   Share  1.1 full
                                                                                      load
   ===================  =========  ==========  =====  =========  =====  =====  =====  =========
   ``u_corner_buf``     2.530      2.011       0.280  4.821      14.8%  0.003  0.2%   4.692
   ``u_resid_dec0``     1.466      2.634       0.224  4.324      13.2%  0.003  0.2%   12.841
   ``u_resid_dec1``     1.473      2.632       0.212  4.316      13.2%  0.003  0.2%   12.855
   ``u_corner_wr``      1.257      2.772       0.233  4.262      13.1%  0.003  0.2%   11.860
   shared clock tree    0          2.779       0      2.779      8.5%   0.281  15.6%  2.755
   ``u_line_seq``       1.507      0.924       0.048  2.478      7.6%   0.353  19.7%  2.351
   ``g_lane[0..3]``     2.407      1.167       3.528  7.102      21.7%  0.004  0.2%   7.117
   ``u_node_store``     0.447      0.334       0.001  0.782      2.4%   0.002  0.1%   0.816
   ``u_table_ctrl``     0.532      0.161       0.002  0.694      2.1%   0.693  38.6%  0.776
   ``u_out_stage``      0.388      0.142       0.112  0.642      2.0%   0      0      0.554
   ``u_ahb_slave``      0.250      0.174       0      0.424      1.3%   0.424  23.6%  0.378
   reset synchronizers  0.012      0.018       0      0.029      0.1%   0.029  1.6%   0.024
   total                12.268     15.746      4.640  32.654     100%   1.796  100%   57.020
   ===================  =========  ==========  =====  =========  =====  =====  =====  =========

The residual decoders and the corner writer fell from 37.6 mW to 12.9 mW. The four lanes, which carry most of
the logic, now hold the largest share. In the decoders and the corner writer the clock tree now draws more than
the registers.

Power by clock gate
-------------------

Each gate is counted with the flip-flops whose nearest gate above it is, and with the clock cells between it
and the next gate or flip-flop. The open share is the share of cycles in which the gated clock runs, weighted
by flip-flops.

.. table:: Clock gates by kind, full-load window, in mW

   ==============  =====  =====  ========  ===============  =====  =========  =====  =========  ======  =========
   Kind            Gates  Flops  Flops a   Enable duty      Open   Gates,     Gates  Registers  Tree    Full load
                                 gate                       share  full load  idle              below
   ==============  =====  =====  ========  ===============  =====  =========  =====  =========  ======  =========
   coarse          4      2,299  574.8     0.928 to 1.000   0.992  0.022      0.005  8.870      11.502  20.394
   RTL fine gates  960    3,615  3.8       0.002 to 0.019   0.009  1.386      0      0.477      0       1.863
   inferred        90     333    3.7       0 to 0.800       0.598  0.303      0.034  0.790      0       1.094
   gate copies     1,036  3,871  3.7       0 to 0.800       0.062  1.694      0.072  1.300      0       2.994
   ==============  =====  =====  ========  ===============  =====  =========  =====  =========  ======  =========

All four coarse gates now sit at level 2, and ``u_cg_seq`` clocks 1,298 flip-flops directly where it clocked
8,402. The 960 RTL gates and 900 of the copies hold the named groups below it. Their enables are high in 0.2%
to 1.9% of the window. The other 136 copies and the 90 inferred gates are those of synthesis. 147 of them hold
the 512 flip-flops under ``u_cg_buf`` (open in 80% of cycles, as in 1.1), and 79 on the clock ports stay closed
through the window, where 35 did in 1.1. A gate draws power in every cycle in which its clock input runs,
1.44 uW for a gate of the named groups and 1.37 uW for a closed gate on ``clk_core``.

Register groups
---------------

The groups are matched by instance name, as in the 1.1 record. The leaf is a flip-flop's share of the cell
that drives its clock pin, which is now its gate.

.. table:: Named register groups, full-load window, in mW

   =====================  =====  ==========  =======  ==========  =====  =========  ================
   Group                  Flops  Fine gates  Clocked  Clock pins  Leaf   Registers  1.1 clock pins
                                             share                                  and leaf
   =====================  =====  ==========  =======  ==========  =====  =========  ================
   column heads           4,096  1,028       0.0081   0.109       1.464  0.151      14.283 and 4.100
   staging-queue entries  2,592  701         0.0455   0.365       1.148  1.038      8.190 and 2.651
   window rings           512    131         0.0130   0.020       0.197  0.079      1.592 and 0.526
   named groups           7,200  1,860       -        0.494       2.810  1.268      24.065 and 7.277
   =====================  =====  ==========  =======  ==========  =====  =========  ================

The gated flip-flops are clocked in about 1% of cycles. This matches the load shares that 1.1 measured
through their hold multiplexers (0.0081 and 0.0130, and 0.0088 for the gated entries against 0.0090), so the
gates open in the cycles in which their registers load. The 96 valid bits of the staging queues
(``entry_valid``) have no gate in the RTL and are still clocked in every cycle, and they draw 0.297 of the
group's 0.365 mW of clock pins. The named groups have no hold multiplexers left, and their data pins now follow
the shared write data, where the multiplexers held them still. Their register power beside the clock pins rose
from 0.121 to 0.774 mW.

Clock tree by role and level
----------------------------

A repeater that drives a flip-flop is a leaf. A repeater that drives a gate and no flip-flop is ahead of the
gates.

.. table:: Clock tree by role, full-load window

   ========================  =========  =============  =========  =============
   Role                      1.1 cells  1.1 power      2.0 cells  2.0 power
                                        (mW)                      (mW)
   ========================  =========  =============  =========  =============
   clock gates               127        0.324          2,090      3.406
   leaf repeaters            1,468      10.790         734        3.024
   repeaters ahead of gates  25         0.319          342        4.781
   other repeaters           432        5.604          360        4.535
   total                     2,052      17.037         3,526      15.746
   ========================  =========  =============  =========  =============

.. table:: Clock tree of release 2.0 by level (arrivals at typical with propagated clocks)

   =========  =========  =====  =========  =======  ==============  =====  ===============
   Clock,     Repeaters  Gates  Full load  Idle     Output arrival  Flops  Clock-pin
   level                        (mW)       (mW)     (ns)                   arrival (ns)
   =========  =========  =====  =========  =======  ==============  =====  ===============
   core 1     1          0      0.012      0.012    0.081           0      -
   core 2     1          4      0.029      0.013    0.148 to 0.227  0      -
   core 3     7          0      0.118      0.004    0.222 to 0.347  0      -
   core 4     15         0      0.290      0.005    0.304 to 0.558  0      -
   core 5     12         0      0.215      0.009    0.373 to 0.673  0      -
   core 6     9          0      0.134      0.008    0.472 to 0.790  0      -
   core 7     14         0      0.271      0.016    0.568 to 0.943  0      -
   core 8     40         0      0.586      0.018    0.628 to 1.095  0      -
   core 9     110        0      1.582      0.030    0.687 to 1.204  0      -
   core 10    463        50     5.249      0.043    0.746 to 1.329  661    1.172 to 1.334
   core 11    411        1,778  4.365      0.038    0.818 to 1.397  8,172  1.228 to 1.398
   core 12    49         32     0.346      0.101    0.909 to 1.388  184    1.266 to 1.389
   core 13    40         29     0.510      0.237    1.046 to 1.428  67     1.309 to 1.365
   core 14    65         71     0.795      0.194    1.204 to 1.567  336    1.294 to 1.568
   core 15    88         122    0.875      0.023    1.332 to 1.614  682    1.332 to 1.614
   core 16    45         0      0.168      0        1.434 to 1.600  148    1.435 to 1.601
   fabric 1   1          0      0.011      0.011    0.096           0      -
   fabric 2   5          0      0.020      0.020    0.201 to 0.266  0      -
   fabric 3   10         0      0.034      0.034    0.276 to 0.346  0      -
   fabric 4   13         3      0.049      0.049    0.352 to 0.488  12     0.471 to 0.489
   fabric 5   37         1      0.086      0.086    0.428 to 0.502  148    0.428 to 0.503
   =========  =========  =====  =========  =======  ==============  =====  ===============

The gates of the named groups sit at level 11 beside their registers, where 1.1 had its leaf buffers at levels
11 and 12. The ten SRAM clock pins hang on levels 4 and 5 (0.454 to 0.724 ns, against 0.460 to 0.748 ns in 1.1).
The clock pins of the ``clk_core`` registers arrive at 1.172 to 1.614 ns, against 1.310 to 1.551 ns in 1.1. The
``clk_fab`` tree has 66 repeaters in five levels, where 1.1 had 32 in four.

Against release 1.1
-------------------

.. table:: Release 1.1 and release 2.0, typical, in mW

   ================================================  ======  ======  =======
   Figure                                            1.1     2.0     Change
   ================================================  ======  ======  =======
   Standard cells, full load                         57.020  32.654  -24.366
   Registers                                         35.160  12.268  -22.892
   Clock tree                                        17.037  15.746  -1.291
   Logic                                             4.823   4.640   -0.183
   Standard cells, idle                              1.740   1.796   +0.056
   Idle against full load                            3.1%    5.5%    -
   Column heads, registers and leaf                  18.420  1.615   -16.805
   Staging-queue entries, registers and leaf         10.903  2.186   -8.717
   Window rings, registers and leaf                  2.140   0.276   -1.864
   ================================================  ======  ======  =======

Full load fell by 42.7%, to 32.654 mW against the target of at most 45.6 mW. Idle rose 0.056 mW, to 1.796 mW
against at most 1.83 mW. The 75 gates that stay closed on ``clk_core`` draw 0.103 mW idle where 1.1's 32 drew
0.044 mW, and the larger ``clk_fab`` tree adds 0.052 mW. The ungated ``clk_core`` branch draws 0.056 mW less.

The plan's estimate
-------------------

.. table:: The plan's estimate against the measured saving, in mW

   ================================================  =========  ==============  ==========================
   Part                                              Plan       1.1 record      This run
                                                                (estimate)
   ================================================  =========  ==============  ==========================
   Clock pins of the named groups                    about -13  -24.07          -23.57 (24.065 to 0.494)
   Rest of the register power                        -          -               +0.68
   Leaf clock tree                                   about -6   -7.28           -7.77 (leaf repeaters,
                                                                                whole tree)
   New gates                                         about +1   about +1.3      +3.08 (all gates)
   Repeaters ahead of the gates                      -          -               +4.46
   Other repeaters                                   -          -               -1.07
   Logic, the hold multiplexers among it             -          -               -0.18
   Saving                                            about 18   about 29        24.37
   ================================================  =========  ==============  ==========================

The plan is confirmed in where the saving comes from and corrected in its size. The clock pins of the named
groups gave 23.57 mW, as the 1.1 record corrected it (the power tool counts about 0.036 pJ a clocked cycle,
not 0.022), and the leaf repeaters gave 7.77 mW, more than the plan's 6. The gates cost 3.08 mW, three times the
plan's 1 mW, because the clock-tree step copies each gate so that it keeps at most four clock pins. The named
groups thus sit behind 1,860 gates of 3.9 flip-flops each, where the plan allowed 8 clock pins a gate, and
each gate draws 1.44 uW in every cycle of a line whether it opens or not (2.685 mW for these 1,860). The plan
also left out the tree that feeds the gates. The tree now ends in 2,824 leaf cells (2,090 gates and 734 leaf
repeaters) where 1.1 ended in 1,595, and the repeaters above them draw 9.316 mW (4.781 ahead of the gates and
4.535 others) where they drew 5.923 mW in 1.1. The clock tree therefore fell by only 1.29 mW, and the whole
saving is 24.37 mW, 6.4 mW over the plan and 4.6 mW under the 1.1 record's estimate.

What was not measured
---------------------

Only the typical corner was measured, with ideal clocks as in the idle-power check. The SRAMs (27.489 mW at full
load, as in 1.1) are left out of every standard-cell figure. No sign-off ran in this run, so the sign-off power
over the workload was not measured, and neither were timing, hold or the clock arrivals against 1.1 (the
release 2.0 clock tree trials record them). The cost of a gate with four clock pins against one with eight was
not measured on a layout.
