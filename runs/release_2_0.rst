Release 2.0
===========

Release 2.0 is the all-layer revision of release 1.1 built from commit a7c05cd ("Check self-test: the two power
simulations run side by side"). ``make signoff`` ran on a clean checkout of that commit with an empty build
folder and an empty home folder, 8 threads, and ``signoff run --release`` as the sign-off step. It built the
layout from the RTL to GDS, wrote the views, and then ran:

- signoff/karst_dly.toml: ``SIGNOFF PASS karst_dly: 30 passed; not applicable: lock, frozen, levels, faults``,
  with the record compared (21 of 21 figures within the tolerance of runs/signoff.csv);
- every project check, the view and abstract checks with their bad inputs, and both equivalence proofs of
  ``make equiv``.

It ended with ``FAIL signoff: check-util check-clocks`` after 60 minutes: every other check passed, and
these two fail on the listed misses of release 2.0 (below). Lock was not applicable because a clean checkout has
no locked files beside it; the locked limits are the project's copy in signoff/. The sign-off report's lines are
in ``release_2_0.txt`` and the project checks' lines in ``release_2_0_checks.txt``, beside this file. The final
DEF has the sha256 checksum 16fe2b1f0b758a7aa5f854995d4424f0f0fe36dfd6ac8d0af76081a31fe11e90, recorded in
eco/release.sha256, the same as in the whole sign-off run with --record (``signoff_2_0.rst``), so the figures of
that run are the release's.

A first release run, of commit 932591d, gave the same sign-off verdict and the same project check figures, and
ended with ``FAIL signoff: check-util check-clocks equiv``: the second job of ``make equiv``, the routed netlist
against its synthesis, ended without an answer (exit 2) on the 1,036 gate copies of the tree step, which have no
partner in the synthesized netlist. Commit 0ac7c69 lets the job pair registers through copies of a clock gate
(tool notes, Equivalence), and the release was run again on a7c05cd.

Release run of the fifth clock tree attempt, not released
--------------------------------------------------------

``make signoff`` on a clean checkout of commit 9950bbd, whose balance stage replays the moves of a search on
sign-off's parasitics, gave SIGNOFF PASS (30 passed, record 21 of 21) in 59 minutes and closed the ``clk_core``
spread at the port registers (0.109 and 0.044 ns against 1.1's 0.128 and 0.044 ns), but ended with
``FAIL signoff: check-util check-idle-power check-clocks``: idle power 1.848 mW against the 1.83 mW allowed, and
``clk_fab`` still 0.029 and 0.017 ns against 0.024 and 0.014 ns. Commit bb2f6c4 took that balance stage back out,
so release 2.0 stays the layout of a7c05cd above. Its figures and the reasons are in ``clock_tree_2_0.rst``,
Trial g.

Before and after
----------------

.. table:: Standard-cell power at typical, routed netlist with extracted wires, in mW (``make check-idle-power``
   and ``make power-groups``)

   ================================================  ======  ======  =======
   Figure                                            1.1     2.0     Change
   ================================================  ======  ======  =======
   Standard cells, full load                         57.020  32.745  -24.275
   Registers                                         35.160  12.268  -22.892
   Clock tree                                        17.037  15.837  -1.200
   Logic                                             4.823   4.640   -0.183
   Standard cells, idle                              1.740   1.798   +0.058
   Idle against full load                            3.1%    5.5%    -
   Column heads, registers and leaf                  18.420  1.615   -16.805
   Staging-queue entries, registers and leaf         10.903  2.186   -8.717
   Window rings, registers and leaf                  2.140   0.276   -1.864
   Sign-off power over the workload                  52.8    29.761  -23.0
   ================================================  ======  ======  =======

.. table:: Clock tree by role, full-load window (``make power-groups``)

   ========================  =========  =============  =========  =============
   Role                      1.1 cells  1.1 power      2.0 cells  2.0 power
                                        (mW)                      (mW)
   ========================  =========  =============  =========  =============
   clock gates               127        0.324          2,090      3.406
   leaf repeaters            1,468      10.790         734        3.024
   repeaters ahead of gates  25         0.319          342        4.781
   other repeaters           432        5.604          401        4.626
   total                     2,052      17.037         3,567      15.837
   ========================  =========  =============  =========  =============

.. table:: Cells and area

   =====================================  ==============  ==============
   Figure                                 1.1             2.0
   =====================================  ==============  ==============
   Synthesized cells (sign-off)           54,661          46,922
   Synthesized standard-cell area (um2)   1,012,533       892,763
   Routed cell area (um2)                 1,273,565       1,202,234
   Clock gates in the layout              127             2,090
   Hold buffers (share of cell area)      1.45%           2.25%
   Utilization, floorplan / routed        53.9% / 56.0%   51.7% / 54.7%
   Spare groups                           50, 0.46%       49, 0.52%
   Wire length (um)                       3,766,140       3,544,230
   =====================================  ==============  ==============

.. table:: Timing and hold (sign-off)

   =====================================  =================  =================
   Figure                                 1.1                2.0
   =====================================  =================  =================
   Setup, func, slow / fast (ns)          +2.163 / +4.404    +1.059 / +4.381
   Setup, shift, slow (ns)                +20.721            +22.589
   Hold, slow / fast (ns)                 +0.288 / +0.045    +0.266 / +0.064
   Clock slew at typical (ps)             passed             106.9
   Static drop, VDD / VSS                 0.066% / 0.061%    0.071% / 0.057%
   =====================================  =================  =================

.. table:: Clock arrival at the port registers in ns (``make check-clocks`` with sign-off's parasitics)

   ============  ======  =========  ===========  ============  ============  ===========
   Clock         Corner  Mean, 1.1  Mean, 2.0    Allowed move  Spread, 1.1   Spread, 2.0
   ============  ======  =========  ===========  ============  ============  ===========
   ``clk_core``  slow    2.127      2.154        0.206         0.128         0.131
   ``clk_core``  fast    0.889      0.894        0.144         0.044         0.063
   ``clk_fab``   slow    0.665      0.775        0.133         0.024         0.051
   ``clk_fab``   fast    0.291      0.344        0.115         0.014         0.026
   ============  ======  =========  ===========  ============  ============  ===========

Gated and ungated registers lie within 0.050 ns at slow and 0.014 ns at fast on every branch. The least SRAM
clock advance is 0.495 ns, with 0.070 ns of room to its window's edge (1.1: 0.05 ns), and hold at the SRAM pins is
met by 0.170 ns or more.

Project checks
--------------

.. table:: Project checks in the release run

   =================================  ========  ======================================================
   Check                              Verdict   Figure
   =================================  ========  ======================================================
   ``check-cells``                    PASS      0 instances outside the approved list, netlist and layout
   ``check-gating``                   PASS      97.2%
   ``check-holdbuf``                  PASS      2.25%
   ``check-util``                     FAIL      51.7% at floorplan (54% within 1% wanted); 54.7% routed
   ``check-idle-power``               PASS      32.745 mW full load, 1.798 mW idle, 5.5%
   ``check-fourstate``                PASS      0 unknown control outputs, RTL and netlist
   ``check-scan``                     PASS      8 chains, 10,410 flip-flops
   ``check-clocks``                   FAIL      the four spreads above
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
release 2.0 built in the working checkout from commit 7bde91b (identical final DEF, and ``make check-gds-compare``
found 0 of 34 layers and datatypes changed against the GDS of both release runs), with a copy of the
configuration that differs only in ``extra_rules = true`` and its name line (``--only drc``, 4 threads, 87
minutes)::

    PASS  drc          3 of 3 items passed, 5244 s
            note: density was not checked

Open
----

- The spread of the clock arrival at the port registers, after four attempts (``clock_tree_2_0.rst``).
- The utilization at the floorplan, 51.7% in the outline of 1.1, fixed at RTL freeze.
- The 41 delay buffers of the balance stage ahead of ungated port register leaves (Karst-DLY design review, P2).

Not run
-------

The kit's density rules were not run, because the block carries no fill. ``make equiv-release`` is not part of
``make signoff``; its passing run is kept in tools/logs/release_2_0_equiv_rtl.txt.
