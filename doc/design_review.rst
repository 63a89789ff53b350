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
       crossing; worst case now 21.95 frames, and 22.00 frames with the store read every other cycle of
       release 3.0
     - model refill run; bench ``workload``, ``lead`` and ``pending``
   * - C1
     - Mutants 8, 19 and 110 survive: a corner buffer's ``A_MEN`` held high, or a far buffer's ``A_REN`` high
       outside read cycles, costs power but changes no port (run 5)
     - serious
     - the specification states when each macro's enables may be high; the corner buffers are simulated with a
       model that keeps the kit's memory behaviour and fails any edge with ``A_MEN`` high without an access or an
       access enable without ``A_MEN``
     - whole sign-off mutants (all three caught); ``make check-sram-model`` (four enable faults refused, and two of the store model's since release 3.0)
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

Release 1.1 plan review
-----------------------

The review of the plan of release 1.1, a metal-only revision that adds ``CTRL.MUTE`` on the spare cells of release
1.0, against the requirements and the release 1.0 specification found the faults E1 to E6. Each is fixed in the
plan and in these documents. The bench runs that cover them are ``mute``, ``mute_load`` and ``mute_reset`` of the
patched testbench.

.. list-table:: Release 1.1 plan review
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A ``MUTE`` write can lose. The host sets ``MUTE`` while the sequencer has a descriptor waiting, both reach
       ``table_ctrl`` in one cycle, the descriptor wins, the write is refused and the line runs unmuted. After a
       core reset ``MUTE`` is clear and a waiting descriptor starts before the host can write it again. After a
       fabric reset alone ``MUTE`` stays set and ``LINK`` does not show it
     - serious
     - the interface and the integration notes state the system rules. The sequencer offers no descriptor from
       before a ``MUTE`` write until its OKAY, and after a core reset it holds descriptors until the host has
       restored ``CTRL`` and ``CODE``. After a fabric reset the host reads ``CTRL``
     - ``mute``: a ``MUTE`` write racing a descriptor over 12 offsets (refused with ERROR, ``MUTE`` unchanged, the
       line drives its beats). ``mute_reset``: each reset alone with ``MUTE`` set in mid-traffic, with an access in
       the first cycle after it
   * - E2
     - A ``CTRL`` write sets both bits. A host that has set ``MUTE`` and loads a table with the 1.0 sequence
       (write 1, load, write 0) clears ``MUTE`` at its first write, and a write meant for ``MUTE`` alone during a
       load clears ``LOAD_LOCK``, so a waiting descriptor starts on a half-written store
     - serious
     - read-modify-write of ``CTRL`` is the rule, and the interface's load sequence reads ``CTRL`` before each of
       its two writes
     - ``mute_load``: ``MUTE`` set and cleared around a read-modify-write table load, with a descriptor waiting
   * - E3
     - Where the flip-flop goes. ``table_ctrl`` and ``out_stage`` are about 2.6 mm apart, and a flip-flop in a
       centre-column group would pull seven nets across the store column, among them about 0.8 mm of new wire on
       the clock leaf of ``load_lock`` in the frozen tree
     - serious
     - the flip-flop, both multiplexers and the read-back cells come from the spare groups beside
       ``u_table_ctrl.load_lock``, so only the ``MUTE`` net crosses the block, repeated by spare buffers, and the
       added clock wire and its effect on skew are reported. The plan took these cells from the west strip,
       where it put ``table_ctrl``. In the 1.0 layout, however, the registers of ``table_ctrl`` were placed in the
       store channel between the two store banks (``u_table_ctrl.load_lock`` at about x 402, y 994 um), and the
       nearest west-strip spare group is about 560 um away. The patch therefore takes the two store-channel
       groups, about 120 and 160 um from ``load_lock``, which keeps the new nets short as the fix intends
     - release 1.1 sign-off slack, electrical, clocks and frozen, and ``make eco-leaf`` (3 um of leaf wire added,
       the leaf's arrival 15 ps later at slow and 7 ps at fast)
   * - E4
     - The change would edit the frozen RTL and flow, so make would no longer rebuild the 1.0 database, and
       rebuilding it would need the history of the release commit
     - serious
     - rtl/, tb/, model/ and the flow stay at 1.0. The RTL, testbench and model changes are patches in eco/ that
       make applies to copies, and the ECO has a separate sign-off configuration
     - ``make signoff`` from a clean checkout, which runs both sign-offs
   * - E5
     - The latency figure has no value for a muted line, which does not raise ``dly_valid``, or it pairs the
       strobe with a later line's beat and exceeds 12
     - minor
     - the figure counts only unmuted lines whose first frame is loaded
     - ``mute``: a muted line with no beat, then the next line unmuted, and the figure ``latency_cycles`` (9) over
       the unmuted lines
   * - E6
     - Figures change. One core scan chain grows by a flip-flop, and the reset tables gain ``MUTE``
     - minor
     - the specification and the integration notes give the 1.1 figures beside those of 1.0
     - ``make check-scan`` on the release 1.1 layout (chain 3 is 1,464 flip-flops, 1,463 in 1.0)

Release 2.0 plan review
-----------------------

The review of the plan of release 2.0, which gates the rarely written register groups to lower the power at
full load and keeps the pins, outline and clock arrival of release 1.1, against the requirements and the release
1.1 specification found the faults P1 to P4, and a later reading of the plan against the project's utilization
check found P5. Each is fixed in the plan and in these documents. The review also recomputed the power target:
45.6 mW needs 11.4 mW to go, which is reachable only if the large register groups are clocked in every cycle,
and the synthesized netlist of 1.1 shows that they are.

.. list-table:: Release 2.0 plan review
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock arrival moves. The integration notes tell the chip to deliver ``clk_core`` 2.210 ns early at
       slow and 0.907 ns at fast. A gate beside its registers adds about 0.22 ns at slow and 0.10 ns at fast to
       63% of the sinks, and balancing the rest to it moves the mean to about 2.43 and 1.01 ns, past the view
       check's tolerance of 0.210 ns, so 2.0 would not drop in for 1.1
     - serious
     - target added: the mean arrival of each clock at the port registers equals 1.1's within 0.1 ns plus 5% of
       it, at slow and fast, with a spread no wider. A trunk buffer on ``clk_core`` brings the mean to 1.1's,
       and the balance stage after routing brings the port register leaves together on sign-off's parasitics, by
       a search over clock buffer sizes and leaf inputs bounded in the clock buffer area that runs at idle
     - ``make check-clocks`` against 1.1 with sign-off's parasitics, release run of eb57bb0: mean met
       (``clk_core`` 2.126 ns against 2.127 at slow and 0.903 against 0.889 at fast, ``clk_fab`` 0.783 against
       0.665 and 0.348 against 0.291). Spread met: ``clk_core`` 0.102 ns against 0.128 at slow and 0.040 against
       0.044 at fast, ``clk_fab`` 0.022 against 0.024 at slow and 0.010 against 0.014 at fast, at the seventh
       attempt (run record "Release 2.0 clock tree trials", Trials g to i). Sign-off's port budgets met in the same run. ``make check-views``, release run: the slow and
       fast models of 2.0 within tolerance of sign-off
   * - P2
     - A leaf gate's own delay is paid in hold buffers or idle power. Left unbalanced, gated groups clock 0.10
       ns late at fast, and scan hops into them go negative (the worst hold of 1.0, +0.045 ns, was such a hop),
       costing two to four buffers on each of about 430 hops. Padding the ungated branches instead costs about
       0.26 mW of idle power against 5 uW of room
     - serious
     - gates sit at the leaves in the place of a leaf buffer and drive at most 8 clock pins (4 after the
       copies of the tree step), so gated and ungated registers keep the same depth, and no delay buffer goes on
       an ungated branch. Hold targets: at least +0.045 ns at fast, hold buffers at most 3% of cell area, idle at
       most 1.83 mW. The risk note is corrected (below). The layout released at a7c05cd had 41 delay buffers
       ahead of ungated port register leaves for P1; the balance stage of eb57bb0 has none
     - ``make check-clocks`` with sign-off's parasitics, release run of eb57bb0: gated and ungated registers
       within 0.050 ns at slow and 0.013 ns at fast on every branch (bounds 0.108 and 0.045 ns).
       ``make check-holdbuf``: 2.25%. ``make check-idle-power``: idle 1.826 mW, 5.6% of 32.681 mW. Sign-off in
       the same run: hold +0.077 ns at fast in both modes
   * - P3
     - Fewer stages for the SRAM advance save about 0.035 mW (0.3% of the saving) and use up the least room: one
       ``sg13g2_buf_2`` is about 0.055 ns at fast against 0.05 ns of room at lane tile 3, and the ten
       store-capture buffers balance the capture registers against the symbol loop
     - minor
     - dropped: the SRAM clock feeds and their hops stay as in 1.1. Because the leaf-level tree is shallower,
       two buffers ahead of the register tree of ``u_cg_buf`` keep each corner-buffer advance inside its window
       at fast
     - ``make check-clocks`` with sign-off's parasitics, release run of eb57bb0: least advance 0.495 ns, least
       room 0.070 ns (1.1: 0.05 ns), hold at the SRAM pins 0.169 ns or more. Sign-off in the same run: hold
       +0.077 ns at fast
   * - P4
     - Leaf slew sized to 150 ps on wires from before routing reads about 164 ps at sign-off after 4 fF of
       detour, the gap that C6 recorded between the flow and sign-off
     - minor
     - leaves aim at about 125 ps at typical in the tree step, and the balance stage after routing sizes up
       each clock buffer whose register clock pins read over 185 ps at slow (about 125 ps at typical) on the
       extraction that it reads back, then routes its nets again
     - slew report on the routed extraction of trial e: at most 0.112 ns at typical (gates) and 0.110 ns (leaf
       buffers). Balance stage of eb57bb0: no buffer over the aim, worst 164 ps at slow on sign-off's
       extraction, so none was sized. Sign-off in its release run: clocks pass, clock slew 106.9 ps at typical,
       0 of 10,410 pins over 150 ps
   * - P5
     - The plan kept the outline of 1.1 for drop-in, while the utilization check held every floorplan to 54%
       within 1%. 2.0 has 11.8% less synthesized cell area, so its floorplan gives 51.7% in the frozen outline
       and the check fails on the layout that the plan asks for. Padding the block to 54% is excluded, and a new
       outline breaks drop-in
     - serious
     - the starting utilization sets the outline at RTL freeze (53.9% in 1.0), and the outline is then fixed. A
       revision that drops in is held to the frozen outline (die and core to the database unit, aspect 1.40)
       and to at most 55% starting utilization, and its figure is reported beside the freeze's (specification,
       Area and outline)
     - ``make check-util`` and its three bad inputs in ``make check-selftest`` (one site wider, one row taller,
       cells added past 55%). Release run of a64312e: the outline equal to the frozen one, 51.7% at the
       floorplan, 54.7% routed, and ``make signoff`` passes

The plan's risk note was wrong about the time that a gate's enable has. A gate at the leaves is clocked late in
the tree, so its enable has nearly the whole period. What the note should have named is the gate's own delay,
which moves its registers later than their ungated neighbours unless the tree makes up for it above the gate,
and a scan hop from an ungated into a gated register, which has no logic to absorb the difference at fast. P2
covers both.

Release 3.0 plan review
-----------------------

The review of the plan of release 3.0, the 120 MHz speed grade, against the requirements, the released plan and
the PDK's SRAM views found the faults S1 to S3, each fixed in the plan and in these documents. The review
recomputed the rest: the limits of 3.0 give 8.333 ns with 0.25 and 0.05 ns of uncertainty and keep the fabric
clock, the scan shift, the port budgets and the goals; the descriptor inputs keep 3.33 ns inside the block and
the delay bus 2.73 ns; the 55% bound leaves about 176,900 um2 of cell area above 2.0's. Two findings of the work
itself follow the table (T1, T2), and a third (T3) is the fault that release 3.1 mends.

.. list-table:: Release 3.0 plan review
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The store macro would be clocked faster than its rated access. The PDK's datasheet gives the 2048x64
       macro 9.05 ns from clock to data out at the worst-case corner (9.50 ns with the derate), so an index read
       followed by a record read, or a window refill, would put the next access edge on the macro before the
       last read's data is out. The Liberty has no minimum period on ``A_CLK``, so sign-off's timing cannot see
       it
     - serious
     - each store bank is accessed at most every other cycle, and the word is taken two cycles after its access
       edge by the registers that use it, with no capture register between. ``A_DOUT`` starts a multicycle path
       of 2 for setup and 1 for hold, with its reason above it in the functional constraints. The store advance
       is not raised. The reference model reads the store every other cycle, and the refill budget and lead time
       are recomputed (specification, Refill, Lead time, Release 3.0)
     - the project's model of the 2048x64 macro fails a run on an access edge within 1.5 periods of the last,
       and ``make check-sram-model`` sees it fail on two accesses in consecutive cycles (fault
       ``store_back_to_back``); every bench run at 8.333 ns runs on that model, and the RTL of 2.0 fails all 12 of
       them; the model gives the inverted word until 1.5 periods after a read edge, so an RTL that takes the word
       one cycle early fails all 12 runs (``make check-sram-model``, fault ``store_early_read``); ``python3 -m model.refill``: 22.00 frames at worst against 24; sign-off setup and hold at 8.333 ns
   * - S2
     - A register on ``seq_desc_valid`` lets both sides win a race: with the core idle, a descriptor and a
       ``CTRL`` write in one cycle would both be taken, and the core-idle level would miss the descriptor held in
       that register
     - serious
     - no register is added. The descriptor input was measured at 8.333 ns and keeps its 2.0 RTL, with +0.717 ns
       after routing (run record "Release 3.0 timing at 8.333 ns"), so the outcomes of the interface document
       are those of 2.0
     - the locked testbench's race cases (a ``CTRL`` or ``MUTE`` write racing a descriptor) on the RTL; sign-off
       slack at 8.333 ns on the descriptor inputs
   * - S3
     - The larger store advance of the first plan is unbudgeted skew: it can only come from clocking the
       register side later, which every path from those registers into unmoved ones loses
     - serious
     - removed with S1: no register branch is moved later to gain advance
     - ``make check-clocks`` windows at 8.333 ns at both corners; sign-off setup at slow

T1. The plan's table of path classes came from the slacks of logic synthesized for 11.111 ns. Synthesized for
8.333 ns, every class but the store read met timing at placement, and after routing each kept at least +0.698
ns, so the lanes, the symbol loop, the walk, the prediction and the descriptor input were not changed (run record
"Release 3.0 timing at 8.333 ns").

T2. The locked testbench's ``mute_reset`` run fails at 8.333 ns on any RTL, the 2.0 RTL included. The core
period is three fabric periods within 2 ps (the simulator's clock of 8.334 ns against 25 ns), so the
testbench's wait for a core edge at least 2 ns from a fabric edge lasts about 42 us, and the 40-frame line whose
``STATE`` the run then reads has ended. The run passes at 8.30 ns (``make check-mute-reset``), and sign-off's
bench, coverage and mutant checks at 8.30 ns stand in for the figures that the failing run withholds at 8.333 ns
(``make function-standin``). The item is open in signoff/pending.

T3. A core reset asserted inside a store access moved the store macros' pins between clock edges. The registers
that drive ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR`` (``host_sel``, ``host_men``, ``host_wen`` and
``host_ren`` in ``table_ctrl``, each decoder's ``store_ren`` and ``store_addr``) were cleared asynchronously by
the core reset, while the store clock keeps running in reset, so a reset a few hundred picoseconds before the
write edge of a host store write could write the word at an address that mixed bits of the written one and of 0,
and change another word of the store silently. Timing cannot see it: the reset input is timed against nothing at
the macro clock. Fix: those registers clear synchronously on ``store_rst_n``, a clocked copy of the core reset
(specification, Clocking and reset). Covered by: the project's models of both SRAM macros fail a run on an input
that changes less than one core period before a clock edge, other than at the edge itself
(``make check-sram-model``, faults ``store_mid_cycle``, ``buffer_mid_cycle`` and ``buffer_no_period``), so every bench run
holds the pins to the clock edges; ``make check-reset-store`` asserts the core reset inside the access cycle of a
host store write and of decoder reads and compares the whole store after each reset (its bad input, a word
changed beside the written one, is refused); sign-off's crossing check holds the synchronizer's first stage to
feeding the second alone.
