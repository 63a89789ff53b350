Release 3.0
===========

Release 3.0 is the 120 MHz speed grade of release 2.0, built from commit 5cc3c36 ("Sign-off record of release 3.0
(karst_dly_120) ..."). Its release run is that of commit 62f5b77, which adds the store model's settling check
(the check of the store read's multicycle path) and changes nothing that builds the layout. ``make signoff`` ran on
a clean checkout with an empty build folder and an empty home folder, 8 threads, and ``signoff run --release`` on
signoff/karst_dly_120.toml as the sign-off step. It built the layout from the RTL to GDS, wrote the views, and
then ran the sign-off command, every project check, the view and abstract checks with their bad inputs, both
equivalence proofs of ``make equiv`` and the two stand-ins at 8.30 ns.

It ended with ``FAIL signoff: sign-off`` after 32 minutes (1,940 s). The sign-off command gave::

    SIGNOFF FAIL karst_dly_120 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, levels, faults

The four failed checks are the open items of signoff/pending, which ``--release`` does not allow: the testbench's
``mute_reset`` run fails at 8.333 ns (below), and with it coverage and mutants give no figures and the gate-level
check fails on its two ``mute_reset`` runs. Every other check of the sign-off command passed, the record compared
(22 of 22 figures within the tolerance of runs/signoff.csv), and every project check passed. Lock was not
applicable because a clean checkout has no locked files beside it. The sign-off report's lines are in
``release_3_0.txt`` and the project checks' lines in ``release_3_0_checks.txt``, beside this file, and the
verdicts of the equivalence proofs in tools/logs/release_3_0_equiv.txt.

The final DEF has the sha256 checksum 035ab888919faa75a9f069ded90df5a5dadcba18dfee969b916e4b2967313500, equal to
eco/release.sha256, to the release run of 5cc3c36 below, and to the build in the working checkout from which the
views were committed and the whole run with ``--record`` was made. Every figure of the sign-off report and of the
project checks equals that of the run with ``--record``, but for full load, 44.460 mW against 44.459 mW: the power
check runs the testbench on the store model, which now gives an unsettled word inverted. ``.ci/run`` on a clean
clone of 62f5b77, empty home folder, 6 threads beside this run: 14 passed, 0 failed, both lanes in 780 s.

The runs before it
------------------

- The whole run with ``--record`` on the working checkout of 4612f25 (``make signoff SIGNOFF_FLAGS=--record``, 8
  threads) wrote the record of karst_dly_120 into runs/signoff.csv (commit 5cc3c36). It gave ``SIGNOFF OPEN
  karst_dly_120: 26 passed; open: bench, coverage, mutants, gatesim``, every project check passed, and it ended
  with ``FAIL signoff: sign-off``, because only SIGNOFF PASS passes that step. The figures of the README, the
  specification and the integration notes are from this run, and the release runs repeat them.
- The release run of 5cc3c36, under the same conditions as the one above, gave the same verdicts in 36 minutes
  (2,164 s): the sign-off command ``SIGNOFF FAIL`` on the same four checks with the record compared (22 of 22), and
  every project check passing.
- ``.ci/run`` on a clean clone of 5cc3c36, empty home folder, 6 threads beside that release run: 14 passed, 0
  failed, both lanes in 852 s.

The open item
-------------

The testbench's ``mute_reset`` run reads ``STATE`` 1 (idle) where it expects 8 or 9 (a line running)::

    [120267.2 ns] a fabric reset in a running muted line, with a STATE read in flight: MUTE kept
    [131907.4 ns] line 8 strobed at cycle 15827
    [158575.2 ns] line 8 ended: 40 frames, muted
    [175699.5 ns] a transfer in the first cycle after the release is dropped
    [176442.2 ns] ERROR read of 010c gave 00000001, expected 00000008

Before the read the testbench waits for a fabric edge whose data phase lies at least 2 ns from a core edge. At
8.333 ns (8.334 ns in the simulator's 1 ps steps) three core periods differ from one fabric period by 2 ps, so the
phase between the clocks moves by 2 ps a fabric cycle, and the wait lasted from 133 us to 175.7 us. The line,
strobed at 131.9 us, had 40 frames of 80 cycles, 26.7 us, and ended at 158.6 us. The RTL of release 2.0 (commit
a64312e with the 3.0 limits and period) fails the run at the same time with the same message. At 8.30 ns the wait
ends at once and the run passes (``make check-mute-reset``); at 11.111 ns, release 2.0's period, the clocks drift
apart quickly and the run passes. Nothing in the design moves the wait, and the testbench is locked, so the
item stays open.

The stand-ins at 8.30 ns passed in the release run: ``make check-mute-reset`` and its bad input, and
``make function-standin`` with the gate-level runs::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed

Coverage is 99.6% of lines (817 of 820) and 99.0% of branches (384 of 388), and the mutants 28 of 30 (15 and 32
survive, as in 2.0) and 20 of 20.

Results
-------

.. table:: Sign-off and project checks of release 3.0 against release 2.0

   =====================================  ======================  ======================
   Figure                                 Release 2.0             Release 3.0
   =====================================  ======================  ======================
   Core period (ns)                       11.111                  8.333
   Setup, func, slow / fast (ns)          +1.089 / +4.387         +0.562 / +2.007
   Setup, shift, slow (ns)                +21.184                 +19.460
   Hold, slow / fast (ns)                 +0.299 / +0.077         +0.290 / +0.099
   Workload power (mW)                    29.738                  39.632
   Static drop, VDD / VSS                 0.073% / 0.057%         0.125% / 0.069%
   Clock slew at typical (ps)             106.9                   105.2
   Synthesized cells                      46,922                  46,691
   Cell area (um2)                        1,202,015               1,193,792
   Wire length (um)                       3,544,206               3,539,531
   Full load / idle (mW)                  32.681 / 1.826          44.459 / 3.186
   Idle against full load                 5.6%                    7.2%
   Gating                                 97.2%                   95.3%
   Hold buffers                           2.25%                   2.01% (3,160)
   Starting utilization, routed           51.7%, 54.7%            51.6%, 54.5%
   Least SRAM room (ns)                   0.070                   0.156
   Spare groups                           49, 0.52%               48, 0.51%
   =====================================  ======================  ======================

The worst setup path at slow runs from the descriptor input ``seq_desc_valid`` to
``u_line_seq.g_line[1].u_track.step[1]``, +0.562 ns inside the 3.333 ns that the port budget leaves, and the next
are the same input into ``u_table_ctrl.mute`` and ``code_k``. The worst hold path is at fast, +0.099 ns.

Not run in the release run: the kit's extra DRC rules (run on their own below) and its density rules (the block
carries no fill).

Extra DRC rules
---------------

The kit's extra rules ran on the GDS of the release run of 5cc3c36, whose final DEF is the one above, in a run of
their own (``--only drc`` with ``extra_rules = true`` in an uncommitted copy of the configuration, 6 threads,
GDS sha256 7ddf3cf2...): ``PASS drc 3 of 3 items passed``, 862 rules, 0 markers, in 2,042 s. Density was not
checked.
