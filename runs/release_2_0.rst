Release 2.0
===========

Release 2.0 is the all-layer revision of release 1.1 built from commit eb57bb0 ("Views and release checksum of
the 2.0 layout with round 10 of the balance list"), and signed off by the release run of commit a64312e, which
adds the utilization check of a drop-in revision (Karst-DLY design review, P5) and changes nothing that builds
the layout. ``make signoff`` ran on a clean checkout of a64312e with an empty build folder and an empty home
folder, 8 threads, and ``signoff run --release`` as the sign-off step. It built the layout from the RTL to GDS,
wrote the views, and then ran:

- signoff/karst_dly.toml: ``SIGNOFF PASS karst_dly: 30 passed; not applicable: lock, frozen, levels, faults``,
  with the record compared (21 of 21 figures within the tolerance of runs/signoff.csv);
- every project check, the view and abstract checks with their bad inputs, and both equivalence proofs of
  ``make equiv``.

It ended with ``PASS signoff: SIGNOFF PASS and every project check on the routed layout`` after 31 minutes
(1,851 s)::

    util: outline equal to the frozen one: die 2758.56 by 1980.72 um, core 2738.40 by 1958.04 um, aspect 1.40
    util: starting utilization 51.7%, 53.9% at RTL freeze, at most 55%
    PASS util 51.7%
    PASS signoff: SIGNOFF PASS and every project check on the routed layout

Lock was not applicable because a clean checkout has no locked files beside it; the locked limits are the
project's copy in signoff/. The sign-off report's lines are in ``release_2_0.txt`` and the project checks' lines
in ``release_2_0_checks.txt``, beside this file. The final DEF has the sha256 checksum
d33bca5815d01874a07a4167d9931f285e02ebf081a2358d1d0b73c0955faaca, equal to eco/release.sha256, to the release run
of eb57bb0 below, and to the build in the working checkout from which the views were committed. Every figure of
the sign-off report and of the project checks equals that of the run of eb57bb0, but for the utilization check,
so the tables below hold for both. The worst port slack of each interface (README) is from this run's timing
(``python3 runs/port_slack.py`` on its sign-off folder).

Release run of commit eb57bb0, under the earlier utilization rule
-----------------------------------------------------------------

``make signoff`` on a clean checkout of eb57bb0, under the same conditions, gave the same SIGNOFF PASS and every
project check but ``check-util``, which then held every floorplan to 54% within 1%. It ended with
``FAIL signoff: check-util`` after 52 minutes (3,145 s), at 51.7%::

    util: utilization 51.7%, target 54% within 1.0
    FAIL util 51.7% utilization, not within 1.0 of 54%

That rule was wrong for a drop-in revision, which keeps the outline frozen at RTL freeze and so cannot reach 54%
with less cell area unless the block is padded (design review, P5). Its report and check lines were committed
with that run's record (commit aefb9df). The power by group and role below is from ``make power-groups`` on its
build.

The layout differs from the one released before it (commit 399abc1, below) only in the last round of the balance
stage after routing: the copy of ``clockgate$_1`` turned about its vertical axis in its place, and the furthest
of its four registers moved one row nearer (``clock_tree_2_0.rst``, Trial i). No cell was added or resized, and
8 nets were routed again. The tree step, the routed layout before the stage, the synthesized netlist and the
spare cells are the same.

Release run of commit 399abc1, released before it
-------------------------------------------------

``make signoff`` on a clean checkout of commit 399abc1, whose balance list lacked the last round, gave SIGNOFF
PASS (30 passed, record 21 of 21) and ended with ``FAIL signoff: check-util check-clocks`` after 52 minutes. Its
figures equal those below, but for setup in shift mode at slow (+22.591 ns) and the ``clk_fab`` spread at the port
registers at slow, 0.026 ns against 1.1's 0.024 (final DEF c818b31a...). It replayed, in place of 41 delay
buffers ahead of ungated port register leaves, the search of the sixth clock tree attempt on sign-off's
parasitics (``clock_tree_2_0.rst``, Trial h).

Release run of commit 0fcffbb, released before it
-------------------------------------------------

``make signoff`` on a clean checkout of commit 0fcffbb, whose balance list lacked its last round (``clkleaf_15``
one size up), gave SIGNOFF PASS (30 passed, record 21 of 21) and ended with ``FAIL signoff: check-util
check-clocks`` after 53 minutes: the same figures as below within 0.002 mW and 0.001 ns, but the ``clk_core``
spread at fast was 0.046 ns against 1.1's 0.044 (final DEF ff24ce35...; ``clock_tree_2_0.rst``, Trial h).

Release run of commit a7c05cd, the layout released before those
---------------------------------------------------------------

``make signoff`` on a clean checkout of commit a7c05cd gave SIGNOFF PASS (30 passed, record 21 of 21) and ended
with ``FAIL signoff: check-util check-clocks`` after 60 minutes, on the same two misses: the spread at the port
registers was 0.131 and 0.063 ns on ``clk_core`` and 0.051 and 0.026 ns on ``clk_fab``, and the balance stage put
41 delay buffers ahead of ungated port register leaves. Its final DEF has the checksum 16fe2b1f...e90; its
figures are in the column "a7c05cd" below. A first release run, of commit 932591d, gave the same sign-off verdict
and ended with ``FAIL signoff: check-util check-clocks equiv``: the second job of ``make equiv`` ended without an
answer on the 1,036 gate copies of the tree step, which have no partner in the synthesized netlist, until commit
0ac7c69 let the job pair registers through copies of a clock gate (tool notes, Equivalence).

Release run of the fifth clock tree attempt, not released
---------------------------------------------------------

``make signoff`` on a clean checkout of commit 9950bbd, whose balance stage replays the moves of a search on
sign-off's parasitics, gave SIGNOFF PASS (30 passed, record 21 of 21) in 59 minutes and closed the ``clk_core``
spread at the port registers (0.109 and 0.044 ns against 1.1's 0.128 and 0.044 ns), but ended with
``FAIL signoff: check-util check-idle-power check-clocks``: idle power 1.848 mW against the 1.83 mW allowed, and
``clk_fab`` still 0.029 and 0.017 ns against 0.024 and 0.014 ns. Commit bb2f6c4 took that balance stage back out
(``clock_tree_2_0.rst``, Trial g). The sixth attempt, which bounds the clock buffer area at idle, with the seventh
attempt's round on top of it, is the layout of this release.

Before and after
----------------

The column "2.0" is the layout of eb57bb0, from the release runs of a64312e and eb57bb0; "a7c05cd" is the layout
released before it, where it differs.

.. table:: Standard-cell power at typical, routed netlist with extracted wires, in mW (``make check-idle-power``
   and ``make power-groups``)

   ================================================  ======  =======  ======  =======
   Figure                                            1.1     a7c05cd  2.0     Change
   ================================================  ======  =======  ======  =======
   Standard cells, full load                         57.020  32.745   32.681  -24.339
   Registers                                         35.160  12.268   12.268  -22.892
   Clock tree                                        17.037  15.837   15.773  -1.264
   Logic                                             4.823   4.640    4.640   -0.183
   Standard cells, idle                              1.740   1.798    1.826   +0.086
   Idle against full load                            3.1%    5.5%     5.6%    -
   Column heads, registers and leaf                  18.420  1.615    -       -
   Staging-queue entries, registers and leaf         10.903  2.186    -       -
   Window rings, registers and leaf                  2.140   0.276    -       -
   Sign-off power over the workload                  52.8    29.761   29.738  -23.1
   ================================================  ======  =======  ======  =======

The rows of the named groups were measured on the layout of a7c05cd only (``power_2_0.rst``); ``make power-groups``
on the build of the eb57bb0 run gives for them the clock pins and leaf tree alone: column heads 0.109 and 1.464 mW,
staging-queue entries 0.365 and 1.148 mW, window rings 0.020 and 0.197 mW.

.. table:: Clock tree by role, full-load window (``make power-groups``)

   ========================  =========  =============  =========  =============  =========  =============
   Role                      1.1 cells  1.1 power      a7c05cd    a7c05cd        2.0 cells  2.0 power
                                        (mW)           cells      power (mW)                (mW)
   ========================  =========  =============  =========  =============  =========  =============
   clock gates               127        0.324          2,090      3.406          2,090      3.406
   leaf repeaters            1,468      10.790         734        3.024          734        3.020
   repeaters ahead of gates  25         0.319          342        4.781          342        4.783
   other repeaters           432        5.604          401        4.626          361        4.564
   total                     2,052      17.037         3,567      15.837         3,527      15.773
   ========================  =========  =============  =========  =============  =========  =============

Idle, by role in that build: gates 0.112 mW, leaf repeaters 0.252 mW, repeaters ahead of gates 0.182 mW, other
repeaters 0.434 mW.

.. table:: Cells and area

   =====================================  ==============  ==============  ==============
   Figure                                 1.1             a7c05cd         2.0
   =====================================  ==============  ==============  ==============
   Synthesized cells (sign-off)           54,661          46,922          46,922
   Synthesized standard-cell area (um2)   1,012,533       892,763         892,763
   Routed cell area (um2)                 1,273,565       1,202,234       1,202,015
   Clock gates in the layout              127             2,090           2,090
   Hold buffers (share of cell area)      1.45%           2.25%           2.25% (3,574)
   Utilization, floorplan / routed        53.9% / 56.0%   51.7% / 54.7%   51.7% / 54.7%
   Spare groups                           50, 0.46%       49, 0.52%       49, 0.52%
   Wire length (um)                       3,766,140       3,544,230       3,544,206
   =====================================  ==============  ==============  ==============

.. table:: Timing and hold (sign-off)

   =====================================  =================  =================  =================
   Figure                                 1.1                a7c05cd            2.0
   =====================================  =================  =================  =================
   Setup, func, slow / fast (ns)          +2.163 / +4.404    +1.059 / +4.381    +1.089 / +4.387
   Setup, shift, slow (ns)                +20.721            +22.589 (1)        +21.184
   Hold, slow / fast (ns)                 +0.288 / +0.045    +0.266 / +0.064    +0.299 / +0.077
   Clock slew at typical (ps)             passed             106.9              106.9
   Static drop, VDD / VSS                 0.066% / 0.061%    0.071% / 0.057%    0.073% / 0.057%
   =====================================  =================  =================  =================

(1) The a7c05cd figure is the worst input-port slack in shift mode, and that run's report was not kept. In the
release run, the report's ``setup_slack_shift_slow_1p08V_125C_ns`` is +21.184 ns and the worst input-port slack in
shift mode is +22.592 ns; this record and the README gave +22.592 ns as the setup figure until release 3.0, and the
figure of 399abc1 above (+22.591 ns) was taken the same way. The 1.1 figure (+20.721 ns) is not its worst
input-port slack in shift mode (+22.902 ns, ``release_1_1.rst``), so it is kept.

The worst hold path at fast is the scan hop from ``u_line_seq.g_line[1].u_track.walk_position[11]`` into
``u_line_seq.g_line[0].u_track.start_position[11]``, +0.077 ns; the worst setup path at slow runs from the
corner-buffer capture register ``u_corner_buf.g_capture[1].near_capture[33]`` into
``g_lane[1].u_interp_lane.near_high[15]``, +1.089 ns, the kind of path described for a7c05cd in
``signoff_2_0.rst``.

.. table:: Clock arrival at the port registers in ns (``make check-clocks`` with sign-off's parasitics)

   ============  ======  =========  =========  =========  ============  ===========  ===========  ===========
   Clock         Corner  Mean, 1.1  Mean,      Mean, 2.0  Allowed move  Spread, 1.1  Spread,      Spread, 2.0
                                    a7c05cd                                          a7c05cd
   ============  ======  =========  =========  =========  ============  ===========  ===========  ===========
   ``clk_core``  slow    2.127      2.154      2.126      0.206         0.128        0.131        0.102
   ``clk_core``  fast    0.889      0.894      0.903      0.144         0.044        0.063        0.040
   ``clk_fab``   slow    0.665      0.775      0.783      0.133         0.024        0.051        0.022
   ``clk_fab``   fast    0.291      0.344      0.348      0.115         0.014        0.026        0.010
   ============  ======  =========  =========  =========  ============  ===========  ===========  ===========

Every spread of 2.0 is narrower than 1.1's. Gated and ungated registers lie within 0.050 ns at slow and 0.013 ns at fast on every
branch. The least SRAM clock advance is 0.495 ns, with 0.070 ns of room to its window's edge (1.1: 0.05 ns), and
hold at the SRAM pins is met by 0.169 ns or more.

Project checks
--------------

.. table:: Project checks in the release run of a64312e

   =================================  ========  ======================================================
   Check                              Verdict   Figure
   =================================  ========  ======================================================
   ``check-cells``                    PASS      0 instances outside the approved list, netlist and layout
   ``check-gating``                   PASS      97.2%
   ``check-holdbuf``                  PASS      2.25%
   ``check-util``                     PASS      frozen outline, 51.7% at floorplan (at most 55%); 54.7% routed
   ``check-idle-power``               PASS      32.681 mW full load, 1.826 mW idle, 5.6%
   ``check-fourstate``                PASS      0 unknown control outputs, RTL and netlist
   ``check-scan``                     PASS      8 chains, 10,410 flip-flops
   ``check-clocks``                   PASS      every mean and spread met; SRAM advance 0.495 ns
   ``check-sram-model``               PASS      968 reads matched after 514 writes, 4 of 4 faults refused
   ``check-views``                    PASS      slow and fast models within tolerance of sign-off
   ``check-views-selftest``           PASS      the fast model read as the slow one refused
   ``check-abstract``                 PASS      equal to views/1.1/karst_dly.lef, 286 pins, 361 shapes
   ``check-abstract-selftest``        PASS      a moved pin refused
   ``equiv``                          PASS      both jobs equivalent, exit 0
   =================================  ========  ======================================================

Extra DRC rules
---------------

The whole runs leave out the kit's extra DRC rules, as a release over 10,000 cells does. They were run on the GDS of
the layout of a7c05cd built in the working checkout from commit 7bde91b (identical final DEF, and ``make
check-gds-compare`` found 0 of 34 layers and datatypes changed against the GDS of both of its release runs), with a
copy of the configuration that differs only in ``extra_rules = true`` and its first line (``--only drc``, 4
threads, 87 minutes)::

    PASS  drc          3 of 3 items passed, 5244 s
            note: density was not checked

On the GDS of the release run of eb57bb0 (sha256 e621294e...) the same copy ran in the run's own checkout, on its build,
after the run had ended (``--only drc``, 6 threads, 78 minutes), with 862 rules of the kit's deck and 0 markers::

    PASS  drc          3 of 3 items passed, 4694 s
            note: density was not checked
    SIGNOFF PARTIAL karst_dly_extra (not signed off): 1 passed; not run: (every other check)

On the GDS of the release run of a64312e (sha256 149fbc43..., which differs from e621294e... although the final
DEF is the same, so the rules were run again rather than taken over) the same copy ran in that run's checkout
after the run had ended (``--only drc``, 8 threads, 33 minutes), with 862 rules and 0 markers::

    PASS  drc          3 of 3 items passed, 1968 s
            note: density was not checked

The verdict of each is PARTIAL because ``--only drc`` leaves the other checks out; the whole runs above passed
them.

Open
----

No miss of ``make signoff`` is open. The items that stay listed are in the README (Status).

Not run
-------

The kit's density rules were not run, because the block carries no fill. ``make equiv-release`` is not part of
``make signoff``; its passing run is kept in tools/logs/release_2_0_equiv_rtl.txt.

Worst port slack
----------------

The worst port slack of each interface in release 2.0 (ns), from the timing of the release run of a64312e
(``python3 runs/port_slack.py`` on its sign-off folder, the worst over the endpoints whose worst path starts or ends
at the interface's ports). The README gave this table until release 3.0.

.. table:: Worst port slack of release 2.0 (ns)

   ======================  =====  ==========  =========  ==========  =========
   Interface               Mode   Slow setup  Slow hold  Fast setup  Fast hold
   ======================  =====  ==========  =========  ==========  =========
   ``seq_*`` in            func   +2.093      +0.473     +4.387      +0.123
   ``seq_desc_ready`` out  func   +4.752      +0.797     +5.374      +0.284
   ``dly_*`` out           func   +4.106      +0.457     +4.755      +0.201
   ``ahb_*`` in            func   +8.342      +0.416     +12.098     +0.135
   ``ahb_*`` out           func   +12.321     +0.554     +12.894     +0.190
   ``scan_in*`` in         func   +3.842      +0.632     +5.009      +0.252
   ``scan_out*`` out       func   +3.737      +0.867     +5.041      +0.280
   every input             shift  +22.592     +0.416     +26.348     +0.123
   every output            shift  +26.460     +0.457     +27.764     +0.190
   ======================  =====  ==========  =========  ==========  =========
