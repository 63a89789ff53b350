Release 3.1
===========

Release 3.1 is release 3.0 with the store macros' pins cleared on a clocked core reset. It keeps the function,
ports, pin positions, outline and abstract of 3.0, and it is a new layout from the RTL, built from commit 38070fa
("Sign-off record of release 3.1 ..."). This record gives the fault, the tests that show it, the layout runs and
the sign-off runs.

The fault
---------

A core reset that falls late in the access cycle of a host store write cleared ``host_sel``, ``host_men`` and
``host_wen`` in ``table_ctrl``, and the decoders' ``store_ren`` and ``store_addr``, through their asynchronous
reset. The store clock keeps running in reset, so the store macros' ``A_MEN``, ``A_WEN`` and ``A_ADDR`` moved
inside the setup window of a store clock edge, each through its own branch of the reset tree, and the macro could
write ``{hwdata, STORE_LOW}`` at an address that mixed bits of the written word's and of 0. The host rewrites the
word that its ERROR names, but another word of the store could be changed without a report. A decoder read was
exposed in the same way on ``A_MEN`` and ``A_ADDR``. Sign-off's timing cannot see it, because the reset input is
timed against nothing at the macro clock, and a zero-delay simulation of the PDK's model shows a clean clear.

The asynchronous clear of these registers is in the RTL since its first commit, so releases 1.0, 1.1, 2.0 and 3.0
all carry the fault.

The tests
---------

Two checks were added before the mend and seen to fail on the RTL of release 3.0 (commit 4fdf522):

- Both SRAM models of the project (sim/) fail a run when ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN``
  or ``A_BM`` changed less than one core period before an ``A_CLK`` edge, other than in the edge's own time step
  (commit ae512ec). ``make check-sram-model`` refuses 10 of 10 faults, the new ``store_mid_cycle``,
  ``buffer_mid_cycle`` and ``buffer_no_period`` among them. On the RTL of 4fdf522 the locked testbench's
  ``reset_core``, ``reset_fab`` and ``mute_reset`` runs fail on it (sign-off's bench, ``--only bench``: 13 of 16
  items), first in ``reset_core`` with::

      A_ADDR changed at 84996.382 ns, inside a cycle and less than one core period of 8.333 ns before the clock
      edge at 85002.633 ns

- ``make check-reset-store`` (tests/reset_store_tb.sv, commit 98d10eb) loads table k0 by the load sequence,
  asserts the core reset at 0.6 and 0.9 of the access cycle of a host store write in each bank and of a cycle with
  decoder reads on the store pins, compares all 4,096 store words after each reset and after a line, and runs the
  store on the project's model. On the RTL of 4fdf522 it ended ``FAIL reset-store 1 error in 4 core resets inside
  store accesses`` with eight store clock edges refused by the model, such as::

      u_bank0.u_macro: A_MEN A_WEN A_REN A_ADDR changed at 544694.405 ns, inside a cycle and less than one core
      period of 8.333 ns before the clock edge at 544697.739 ns

  Its bad input, a word changed beside the written one, is refused: ``word 9 holds ffffffffff35ff47, expected
  00000000000000db``.

The mend
--------

The registers that drive the store pins have no asynchronous reset and clear synchronously on ``store_rst_n``, a
clocked copy of the core reset that ``core_reset_sync`` gives beside the core reset (commit 271a77d).
``host_men``, ``host_wen`` and ``host_ren`` follow the access step alone, so a step cleared by the core reset drops
them at the next edge. The first form took ``store_rst_n`` from the synchronizer's first stage; sign-off's
crossing check refused it (below), and it now samples the second stage (commit e02e0ad), so that it falls at the
first clock edge after ``rst_core_n`` falls and rises one edge after the core reset. The reset behaviour at the
ports is unchanged. With the mend ``make check-reset-store`` passes (``4 core resets inside store accesses, the
store kept and every pin changed at a clock edge``) and the locked testbench passes 15 of 16 runs at 8.333 ns,
``mute_reset`` failing as in 3.0 for the reason of its open item.

No metal revision was made: the mend changes the reset of about 30 flip-flops and adds one, which a layout from
the RTL gives in the frozen outline with the abstract of 3.0. No ECO or metal script was written for it. The
balance list of 3.0, which the new layout does not use, is kept in eco/3.0/balance_moves.txt and runs at commit
62f5b77.

Layout runs
-----------

Run 64 is the layout of the first form (commit 271a77d, balance list ad90e34, 8 threads): routed setup +0.406 ns
at slow and hold +0.072 ns at fast on the route stage's extraction, 3,569 hold buffers (2.23% of cell area).

Run 65, ``make signoff`` with ``--record`` on a clean clone of 72290b6 (that layout, with the models' pin check
and ``make check-reset-store``), 8 threads, gave::

    SIGNOFF FAIL karst_dly_120 (not signed off): 24 passed; failed: crossings; open: bench, coverage, mutants, gatesim

with the crossing check's item ``reset/rst_core_n``: "stage 1 of 2 (u_rst_core_sync.stage1) must feed one
flip-flop of its own clock and nothing else, and feeds u_rst_core_sync.stage2, u_rst_core_sync.store_stage".
Every project check passed (setup +0.377 ns, hold +0.052 ns, full load 42.104 mW, idle 2.415 mW).

Run 66 is the layout of the mend's second form (commit e02e0ad, 8 threads): placement +0.116 ns, clock tree with
849 hold buffers, routed setup +0.506 ns at slow and hold +0.053 ns at fast. ``make balance-search`` (12 minutes)
wrote a balance list of four rounds, 49 sizes, 13 leaf inputs and 10 delay buffers, 143.3 of 150 um2 of clock
buffer area at idle, with the port register spread of ``clk_core`` at slow from 0.357 to 0.216 ns (commit a4e528d).

Run 67, ``make signoff`` with ``--record`` in the working checkout of a4e528d, failed the rebuilt check (the
committed views were those of run 64) and, of the project checks, ``make check-clocks`` alone::

    FAIL clocks 0.428ns slow: clk_core flip-flops behind fine gates lie +0.110 ns from those behind leaf buffers
    on the branch u_cg_buf, over 0.108; fast: ... +0.051 ns ..., over 0.045

Traced on sign-off's parasitics, 141 of the branch's 164 fine gates hang on the subtree of
``clkbuf_3_2_0__000655_``, one level deeper than the subtrees of ``clkbuf_3_0_0__000655_`` and
``clkbuf_3_1_0__000655_``, which hold 73 of its 78 leaf buffers; the gates' inputs arrived 0.069 ns later than the
leaf buffers' on average. Run 68 tried rounds in the balance stage (4 threads) and measured each on the stage's own
extraction of its result: the first two by the mean arrival of the branch's gated and ungated flip-flops in a
timing script of the same reading as the check, the last two with ``make check-clocks`` itself (apart at slow /
fast):

.. table:: Trials of the balance list's round 5 on branch u_cg_buf

   ==========================================================  ==================
   Round 5                                                     Apart (ns)
   ==========================================================  ==================
   none (run 67, sign-off parasitics)                          +0.110 / +0.051
   deep head one size up (buf_8 to buf_16)                     +0.096 / +0.049
   its two inverters one size up (inv_8 to inv_16)             +0.140 / +0.067
   deep head up and the two shallow level-4 buffers down       +0.064 / +0.037
   deep head up and the two shallow heads down (inv_8 to       +0.039 / +0.034
   inv_4), taken
   ==========================================================  ==================

The round taken left setup and hold where they were and widened the least SRAM window room from 0.008 to 0.021 ns
(commit 7af9917). Views and the release checksum followed (commit 5cab8b9).

Run 69, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working checkout of 5cab8b9, wrote the record of
karst_dly_120 (commit 38070fa) and gave::

    SIGNOFF OPEN karst_dly_120 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record

Every project check passed, both proofs of ``make equiv`` were EQUIVALENT (exit 0), and ``make signoff`` ended
with ``FAIL signoff: sign-off``, since only SIGNOFF PASS passes that step. The figures of the README and of the
specification's results of 3.1 are from this run.

The release run
---------------

``make signoff`` ran on a clean clone of 38070fa with an empty build folder and an empty home folder, 8 threads,
and ``signoff run --release`` on signoff/karst_dly_120.toml as the sign-off step (run 70). It built the layout from
the RTL to GDS, wrote the views, and then ran the sign-off command, every project check, the view and abstract
checks with their bad inputs, both equivalence proofs of ``make equiv`` and the two stand-ins at 8.30 ns. It ended
with ``FAIL signoff: sign-off`` after 41 minutes (2,435 s). The sign-off command gave::

    SIGNOFF FAIL karst_dly_120 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, levels, faults

The four failed checks are the open items of signoff/pending, which ``--release`` does not allow: the testbench's
``mute_reset`` run fails at 8.333 ns (run record "Release 3.0"), and with it coverage and mutants give no figures
and the gate-level check fails on its two ``mute_reset`` runs. Every other check passed, the record compared (22 of
22 figures), and every project check passed, ``make check-clocks`` and ``make check-reset-store`` among them. Lock
was not applicable because a clean clone has no locked files beside it. The stand-ins at 8.30 ns passed: bench 16
of 16, coverage 3 of 3 (99.6% of lines, 98.5% of branches), mutants 28 of 30 and 20 of 20 (16 and 29 survive),
gate-level 24 of 24. The sign-off report's lines are in ``release_3_1.txt`` and the project checks' lines in
``release_3_1_checks.txt``, beside this file, and the verdicts of the equivalence proofs in
tools/logs/release_3_1_equiv.txt.

The final DEF has the sha256 checksum 41710949b26109995822a6d23f8ef40919b009de387934be86b0b18530ca288d, equal to
eco/release.sha256 and to the build of run 69 from which the views were committed, and every figure of the
sign-off report and of the project checks equals that of run 69. The open items' rows in signoff/pending were
reworded after this run with the stand-in figures of 3.1 (commit 2a87124); their items are unchanged.

Extra DRC rules
---------------

The kit's extra rules ran on the GDS of run 69, whose final DEF is the one above, in a run of their own
(``--only drc`` with ``extra_rules = true`` in an uncommitted copy of the configuration, 6 threads, beside the
release run and CI): ``PASS drc 3 of 3 items passed``, 862 rules, 0 markers, in 2,403 s. Density was not checked.

``.ci/run`` on a clean clone of 2a87124, empty home folder, 6 threads, beside the extra DRC run: 15 passed, 0
failed, both lanes in 1,061 s. On 5cab8b9, beside run 69, it passed 15 of 15 in 1,002 s.

Results
-------

.. table:: Sign-off and project checks of release 3.1 (run 69) against release 3.0

   =====================================  ======================  ======================
   Figure                                 Release 3.0             Release 3.1
   =====================================  ======================  ======================
   Setup, func, slow / fast (ns)          +0.562 / +2.007         +0.358 / +1.963
   Setup, shift, slow (ns)                +19.460                 +19.607
   Hold, slow / fast (ns)                 +0.290 / +0.099         +0.302 / +0.087
   Workload power (mW)                    39.632                  37.719
   Static drop, VDD / VSS                 0.125% / 0.069%         0.080% / 0.066%
   Clock slew at typical (ps)             105.2                   114.2
   Synthesized cells                      46,691                  46,716
   Cell area (um2)                        1,193,792               1,193,883
   Wire length (um)                       3,539,531               3,500,110
   Full load / idle (mW)                  44.459 / 3.186          42.055 / 2.267
   Idle against full load                 7.2%                    5.4%
   Gating                                 95.3%                   97.2% (9,988 of 10,281)
   Hold buffers                           2.01% (3,160)           1.91% (3,027)
   Starting utilization, routed           51.6%, 54.5%            51.6%, 54.5%
   Least SRAM room (ns)                   0.156                   0.021
   Spare groups                           48, 0.51%               49, 0.52%
   =====================================  ======================  ======================

The worst setup path at slow runs from the descriptor input ``seq_desc_valid`` to ``u_table_ctrl.events[0]``,
+0.358 ns inside the 3.333 ns that the port budget leaves. The worst hold path is at fast, +0.087 ns, from
``g_lane[1].u_interp_lane.delay[13]`` to the scan input of ``u_out_stage.dly_delay[31]``. The least SRAM window room
is at the fast corner on the low (hold) edge of a lane tile's buffer. Synthesis of the mended RTL gates 188 more
flip-flops than that of 3.0, as many as the synthesis of 2.0 gated, and the workload power fell with the clock
tree's share.
