Karst-DLY design review
=======================

The plan was reviewed against the requirements before design work, by reviewers who had no part in it and who
worked concrete cases through it. A second reading of the plan added three cases on the request channel. Each
finding below gives the failing case, its severity, the fix and the run that covers it. Bench runs are the
plusargs of tb/karst_dly_tb.sv, model runs are in model/, and flow runs are make targets.

.. table:: Findings

   ====  ==========================================================  ========  ===================================================  ============================================
   Id    Failing case                                                Severity  Fix                                                  Covered by
   ====  ==========================================================  ========  ===================================================  ============================================
   R1    SRAM clock advance too small: at slow a 0.4 ns advance       serious   SRAM clock pins hung early by about 1.0 ns (slow),    routed hold at slow and fast; the clock
         leaves about -0.35 ns of hold on ``A_DIN`` and ``A_BM``,               derived per corner in the specification; remaining   report script's SRAM advance and pin hold;
         and at fast the advance shrinks to about 0.2 ns                        hold buffers counted against the 8% cap              the hold-buffer share script
   R2    Lanes do not fit the 130 um buffer channels (about           serious   channels keep only capture flops, write drivers and  first synthesis area by unit; placement
         70,000 um2 a lane against 39,000 um2 of rows)                          hold buffers; lanes move to a strip east of the      density and global-route overflow
                                                                                buffer column
   R3    A line that crosses at focal point 1 has its second cell     serious   the pending line holds two slots (current and next   bench ``cross_at_one``; model lead time
         unloaded, so points 1 to 15 read a stale slot                          cell); least lead time and underrun behaviour are
                                                                                specified
   R4    Writes only in frames: the first cell cannot load before     serious   ``corner_wr`` writes in every cycle outside a        bench ``lead_time`` (load from an idle core
         the strobe                                                             running line                                         to the first beat)
   R5    Refill capacity not shown: both decoders on one face halve   serious   decode order puts the decoders on opposite faces;    model refill run (line start, depth and
         the write capacity                                                     model computes the worst cases against 75%           lateral crossing with a pending line); bench
                                                                                                                                     ``crossings``
   R6    Column walk unbounded when heads are inline                  serious   heads first in every record and an index of record   model refill run, lateral crossing at the
                                                                                addresses, so a walk costs 16 symbols a node         deepest node
   R7    ``LANES`` of 2 or 3 breaks the buffers                       serious   ``LANES`` must divide 256 and the beat; 3 stops      CI elaboration at 2 (passes) and 3 (fails
                                                                                elaboration                                          with its message)
   R8    Store access while the core is in reset or busy stalls AHB   serious   payload registers without reset, core-in-reset and   bench ``core_reset``, ``fab_reset``,
         or garbles a write                                                     core-idle levels, ERROR for a refused access         ``table_during_line``
   R9    Configuration copy unqualified across ``seq_tx_start``       serious   configuration lives in the core and changes only     bench ``table_during_line``
                                                                                through the channel while idle or locked
   R10   Inferred clock gates without test enable                     serious   inferred gates map only to ``sg13g2_slgcp_1`` with   scan shift simulation; the floorplan and
                                                                                the test enable on ``scan_en``                       scan check lists each gate's test enable
   R11   Lane gate closes with beats in flight                        minor     the lane gate stays open until ``dly_valid`` falls   bench monitor: ``dly_valid`` falls after the
                                                                                                                                     last beat of every line
   R12   Latency miscounted (nine stages, not eight)                  minor     recounted: 9 cycles, 3 spare                         bench figure ``latency_cycles``
   R13   SRAM control setup is positive (up to 0.5 ns)                minor     timed with the advance from about 9 ns of slack      placed and routed setup at slow
   S1    An AHB access that passes a stale idle check stalls the      serious   ``table_ctrl`` lowers ``seq_desc_ready``, then       bench ``stale_idle``
         bus for a whole volume                                                 tests idle in the core and refuses at once
   S2    A line runs on a half-written configuration or a             serious   ``CTRL.LOAD_LOCK``: set only while idle, blocks      bench ``registers`` (refused writes without
         half-loaded table                                                      descriptors; store and ``CODE`` writes need it       the lock, no descriptor accepted with it)
   S3    After a fabric reset a low acknowledge does not show that    serious   flush level after a fabric reset, answered by the    bench ``fab_reset`` (reset while the core
         the old request has finished                                           core only when the channel is empty                  holds the request)
   ====  ==========================================================  ========  ===================================================  ============================================
