Karst-DLY design review
=======================

The plan was reviewed against the requirements before design work, by reviewers who had no part in it and who
worked concrete cases through it. A second reading of the plan added three cases on the request channel (S1 to
S3). The reference model then showed that the planned decode schedule missed the refill budget, and the fix was
reviewed in the same way (M1). Each finding gives the failing case, its severity, the fix and the run that covers
it. Bench runs are the plusargs of the testbench (``+test=NAME``), the model run is ``python3 -m model.refill``,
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
