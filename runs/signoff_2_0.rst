Release 2.0 whole sign-off with --record
========================================

The layout of release 2.0 (trial f of the release 2.0 clock tree trials: the tree of commit bcaf7c8 and the
balance stage of commit 377f5df) was built from commit 7bde91b with ``make finish THREADS=8`` and ``make views``
into an empty build folder. Its final DEF has the sha256 checksum
16fe2b1f0b758a7aa5f854995d4424f0f0fe36dfd6ac8d0af76081a31fe11e90, the same as the build of that layout in
the session before, and the timing models and the abstract written by ``make views`` equal the committed ones in
views/ byte for byte. Then::

    signoff run signoff/karst_dly.toml -j 8 --record

ran for 37 minutes and ended with ``SIGNOFF PASS karst_dly: 30 passed; not applicable: frozen, levels, faults,
record``. It wrote the 19 figures of runs/signoff.csv, which a release run compares with its own. The report's
lines are in ``signoff_2_0.txt`` beside this file.

.. table:: Whole sign-off, release 2.0 against release 1.1

   =====================================  ==========================  ==========================
   Figure                                 Release 2.0 (this run)      Release 1.1 (release run)
   =====================================  ==========================  ==========================
   Setup, func, slow / fast (ns)          +1.059 / +4.381             +2.163 / +4.404
   Setup, shift, slow (ns)                +22.589 (1)                 +20.721
   Hold, func and shift, slow / fast      +0.266 / +0.064             +0.288 / +0.045
   (ns)
   Clock-pin slew at typical (ps)         106.9, 0 of 10,410 over     -
                                          150
   Static drop, VDD / VSS                 0.071% / 0.057%             0.066% / 0.061%
   Power over the workload (mW)           29.761                      52.8
   Synthesized cells                      46,922                      54,661
   Cell area (um2)                        1,202,234                   1,273,565
   Wire length (um)                       3,544,230                   3,766,140
   Timed endpoints                        49,068                      45,136
   Bench, coverage, mutants               16 items, 99.6% / 99.0%,    16 items, 99.6% / 99.0%,
                                          28 of 30                    29 of 30
   DRC main rules, LVS                    0 markers, clean            0 markers, clean
   =====================================  ==========================  ==========================

(1) The worst input-port slack in shift mode, not the report's setup figure of shift mode, which this run's
report would have given and which was not kept. In the release run of 2.0 the two are +22.592 and +21.184 ns
(``release_2_0.rst``).

The worst setup path at slow runs from a corner-buffer capture register into a lane's interpolation register
(``u_corner_buf.g_capture[1].near_capture[16]`` to ``g_lane[1].u_interp_lane.near_low[15]``), +1.059 ns. Timed
again on this run's slow parasitics (report_checks with the clock paths expanded), two things take its slack:

- the launch register is clocked at 2.460 ns, through ``u_cg_buf`` and the two buffers ahead of that branch's
  register tree that keep the corner-buffer SRAM advances in their windows (0.33 ns together), while the capture
  register in the lane is clocked at 1.829 ns through ``u_cg_lane``, so the path loses 0.631 ns to the clock;
- the launch register drives 0.120 pF with no buffer, which gives 0.762 ns of slew and 0.868 ns from clock to
  output.

The same path of release 1.1 was not timed again for comparison. The worst hold path at fast is the scan hop from ``g_lane[1].u_interp_lane.delay[12]`` into
``u_out_stage.dly_delay[31]``, +0.064 ns against the 0.045 ns that release 2.0 must keep.

Mutants 15 and 32 survive, as in release 1.0 (Karst-DLY design review, C2 and C3); the draw of this run set
aside 6 and 21 by rule. The rtl check leaves 449 of 34,172 compare points of the lane multipliers to random
cycles; ``make equiv`` proves them, and it runs in ``make signoff``.

The project checks on this layout, with the parasitics of this run where a check reads sign-off's, gave:

- ``make check-idle-power``: 32.745 mW at full load, 1.798 mW idle, 5.5% (own extraction of the routed wires);
- ``make check-holdbuf``: 3,574 hold buffers, 27,027 um2, 2.25% of cell area;
- ``make check-clocks`` with this run's parasitics: ``clk_core`` at the port registers 2.154 ns mean against
  1.1's 2.127 ns and 0.131 ns spread against 0.128 ns at slow, 0.894 ns and 0.063 ns against 0.889 ns and 0.044
  ns at fast; ``clk_fab`` 0.775 ns and 0.051 ns against 0.665 ns and 0.024 ns at slow, 0.344 ns and 0.026 ns
  against 0.291 ns and 0.014 ns at fast; least SRAM advance 0.495 ns, least room 0.070 ns, worst hold at an SRAM
  pin 0.170 ns. The check fails on the four spreads, the open item of the clock tree trials; every mean is
  inside its tolerance, and gated and ungated registers lie within 0.050 ns at slow and 0.014 ns at fast on
  every branch.
