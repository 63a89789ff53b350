Karst-DLY design review
=======================

The plan's review against the requirements found the faults R1 to R13, each worked through a concrete case. A
second reading of the plan added three cases on the request channel (S1 to S3). The reference model then showed
that the planned decode schedule missed the refill budget (M1). The sign-off runs of the frozen RTL's layouts,
and the project checks on them, gave the findings C1 to C7. Each finding gives the failing case, its severity,
the fix and the run that covers it. Bench runs are the plusargs of the testbench (``+test=NAME``), the model run is ``python3 -m model.refill``,
and flow runs are make targets.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SRAM clock advance too small: at slow a 0.4 ns advance leaves about -0.35 ns of hold on ``A_DIN`` and
       ``A_BM``, and at fast it shrinks to about 0.2 ns
     - serious
     - SRAM clock pins fed from their gate outputs ahead of the register tree, about 1.0 ns at slow; remaining hold
       buffers counted against the 8% cap
     - whole sign-off hold at slow and fast; ``make check-clocks`` (advance and SRAM pin hold);
       ``make check-holdbuf``
   * - R2
     - Lanes do not fit the 130 um buffer channels (about 70,000 um2 a lane against 39,000 um2 of rows)
     - serious
     - channels keep capture flops, write drivers and hold buffers; lanes are placed in a strip east of the buffer
       column
     - first synthesis by unit (runs record); placement and global-route overflow
   * - R3
     - A line that crosses at focal point 1 reads a stale slot for points 1 to 15
     - serious
     - each line holds two slots (current and next cell), the pending line too; least lead time and underrun
       behaviour specified
     - bench ``workload`` and ``lead`` (lines crossing at point 1); model lead time
   * - R4
     - Writes only in frames: the first cell cannot load before the strobe
     - serious
     - ``corner_wr`` writes in every cycle outside a running line
     - bench ``lead`` (load from an idle core, strobe at the least lead time)
   * - R5
     - Refill capacity not shown: both decoders on one face halve the write capacity
     - serious
     - decoding in barrier steps on opposite faces, with the schedule changes of M1
     - model refill run; bench ``workload`` and ``pending``
   * - R6
     - Column walk unbounded when heads are inline
     - serious
     - heads first in each record and an index of record addresses, so a walk costs 16 symbols a node
     - model refill run, lateral crossing at the deepest node
   * - R7
     - ``LANES`` of 2 or 3 breaks the buffers
     - serious
     - ``LANES`` must divide 256 and the beat; 3 stops elaboration
     - CI elaboration at 4 and 2 (pass) and 3 (fails with its message)
   * - R8
     - Store access while the core is in reset or busy stalls AHB or garbles a write
     - serious
     - payload registers without reset, core-in-reset and core-idle levels, ERROR for a refused access
     - bench ``reset_core``, ``reset_fab``, ``busy``
   * - R9
     - Configuration copy unqualified across ``seq_tx_start``
     - serious
     - configuration lives in the core and changes only through the channel, under ``LOAD_LOCK``
     - bench ``busy``
   * - R10
     - Inferred clock gates without test enable
     - serious
     - inferred gates map only to ``sg13g2_slgcp_1``, with the test enable on ``scan_en``
     - ``make check`` (each gate's test enable); ``make check-scan``
   * - R11
     - Lane gate closes with beats in flight
     - minor
     - the lane gate stays open until ``dly_valid`` has fallen
     - bench monitor in every run
   * - R12
     - Latency miscounted (nine stages, not eight)
     - minor
     - recounted: 9 cycles, 3 spare
     - bench figure ``latency_cycles``
   * - R13
     - SRAM control setup is positive (up to 0.5 ns)
     - minor
     - timed with the advance, from about 9 ns of slack
     - whole sign-off setup at slow
   * - S1
     - An AHB access that passes a stale idle check stalls the bus for a whole volume
     - serious
     - ``table_ctrl`` lowers ``seq_desc_ready``, then tests idle in the core, and refuses at once
     - bench ``stale_idle``
   * - S2
     - A line runs on a half-written configuration or a half-loaded table
     - serious
     - ``CTRL.LOAD_LOCK``: set only while idle, blocks descriptors; store and ``CODE`` writes need it
     - bench ``regs``
   * - S3
     - After a fabric reset a low acknowledge does not show that the old request has finished
     - serious
     - flush level after a fabric reset, answered by the core only when the channel is empty
     - bench ``reset_fab``
   * - M1
     - Model: the planned schedule loads the next cell in 28 to 30 frames alone and 56 to 59 with a pending line,
       against 24 (75% of 32), because the 16 heads burst into lane 0's queue, walks put the decoders on one face,
       and a pending line's whole-cell job blocks a crossing
     - serious
     - held-back head writes, barrier steps, column entries per line context, pending steps only 10 frames or more
       from the active line's next crossing, an unheld column first, and a step back instead of a walk for a -z
       crossing; worst case now 21.93 frames
     - model refill run; bench ``workload``, ``lead`` and ``pending``
   * - C1
     - Mutants 8, 19 and 110 survive: a corner buffer's ``A_MEN`` held high, or a far buffer's ``A_REN`` high
       outside read cycles, costs power but changes no port (run 5)
     - serious
     - the specification states when each macro's enables may be high; the corner buffers are simulated with a
       model that keeps the kit's memory behaviour and fails any edge with ``A_MEN`` high without an access or an
       access enable without ``A_MEN``
     - whole sign-off mutants (all three caught); ``make check-sram-model`` (four enable faults refused)
   * - C2
     - Mutant 15 survives: the flush synchronizer's flip-flop without reset (run 5)
     - minor
     - ``reset_fab`` now moves a core reset through 24 points of the flush and checks the first access after
       ``LINK`` clears; the mutant still survives, because the reset synchronizer gives the flip-flop at least
       two clock edges in reset, so it differs only for a reset shorter than a clock period in test mode
     - listed as a survivor in the README
   * - C3
     - Mutant 32 survives: bit 3 of an inverted term in ``u_resid_dec1.entry_previous`` (run 5)
     - minor
     - none in the design; the mutant only skips clearing that bit when a new column takes entry 3, whose
       known flag is cleared at the same edge and gates every read of the bit, so no port can show it
     - listed as a survivor in the README
   * - C4
     - SRAM clock advance in the top lane tile 0.83 ns at slow and 0.31 ns at fast, below the hold edge of its
       window (0.90 and 0.38 ns) (run 5, ``make check-clocks``)
     - serious
     - the specification derives each SRAM's advance window; the check computes both edges from the routed
       timing and fails outside them; the SRAM clock feeds have one buffer for each 1.6 mm instead of 0.8 mm
     - ``make check-clocks`` (fails on the run-5 layout, passes on the release layout)
   * - C5
     - The rtl check leaves 450 of 34,169 compare points of the lane multipliers to 20,000 random cycles (run 5)
     - minor
     - the RTL is proved against the synthesized netlist with the synthesis hints, and sign-off proves the
       synthesized against the routed netlist; together they cover every compare point
     - ``make equiv`` inside ``make signoff``; whole sign-off equiv
   * - C6
     - Hold at fast fell to 0.5 ps on ``scan_in[3]``, because the routed repair only acted on negative slack
       and the flow read that path 0.1 ns better than sign-off's minimum-RC corner
     - serious
     - routed repair keeps 0.15 ns of hold, scan inputs are timed 0.15 ns early for hold in the flow, and the
       route stage reads its extraction back before it reports
     - whole sign-off hold at fast
   * - C7
     - Spare flip-flops left their clock pins undriven (structure and constrained checks of a trial run)
     - minor
     - every spare input, the clock included, is tied low through a tie cell
     - whole sign-off structure and constrained
