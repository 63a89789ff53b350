Karst-DLY integration notes
===========================

Karst-DLY is delivered as one hard block, ``karst_dly``, for the quadrant slots of the probe ASIC. These notes give
what you need to place it, connect it, time it and test it at the chip level. The ports and registers are in the
Karst-DLY interface and the function in the Karst-DLY specification.

Release 3.0 is the 120 MHz speed grade of release 2.0, for the probe's 40 MSPS variant. It keeps the function,
the outline, the pins and the abstract of 2.0, so it takes the same place in the chip floorplan, and it keeps the
port budgets in nanoseconds. Release 3.1 replaces 3.0 in the chip: it mends a fault of every earlier release, a
core reset during a host store write that could change another word of the store, and keeps the function at the
ports, the pins, the outline and the abstract of 3.0. Its layout, clock arrivals and timing models are new, so the
chip that runs it at 120 MHz times it with the views of 3.1. Release 2.0 stays the 90 MHz release.

Release 2.0 takes the place of release 1.1 in the chip. It keeps the function, the outline, the pins and the
abstract of 1.1 and the mean clock arrival at the port registers, and it draws less power at full load, because
its rarely written registers are clocked only when they load. Release 1.1, the first metal revision of release
1.0, added ``CTRL.MUTE``, which lets lines run with the delay bus silent, and kept the outline, pins and abstract
of 1.0. Where a figure changes, these notes give it for each release. The figures of 1.0 and 1.1 are from their
release runs recorded in runs/, and each figure of 2.0 and 3.1 names its run. The figures of 3.1 are from the
whole sign-off run with --record on the layout of commit 38070fa and the project checks of that run (run record
"Release 3.1", run 69); those of 3.0 are in its run record.

Outline and pins
----------------

The block is a rectangle of 2,758.56 x 1,980.72 um (5.464 mm2), with its core at an offset of 10.08 um by
11.34 um. All signal pins lie on the die edge, on Metal2 (south edge) and Metal3 (west and east edges), at the
pitch of the router's tracks. Inside the outline Metal1 to Metal5 are obstructed. TopMetal1 carries only the
block's supply straps, which are its supply pins, and TopMetal2 is left free for the chip.

The abstract of release 2.0 equals that of 1.1 in every pin and shape (``make check-abstract``, which compares
its 286 pins and 361 shapes with the 1.1 abstract, antenna figures left out). Only the antenna figures of the pins
differ, because they describe the block's own gates and wires. The chip's floorplan and routing therefore need no
change, but you must give the chip's antenna check the abstract of 2.0. The abstracts of releases 3.0 and 3.1
equal that of 2.0 in the same way (``make check-abstract``), each with antenna figures of its own.

.. table:: Pin edges

   ======  ===============================================================  ========
   Edge    Ports                                                            Layer
   ======  ===============================================================  ========
   West    AHB-Lite slave (lower part), line descriptors, transmit start    Metal3
           and ``seq_desc_ready`` (upper part)
   East    delay bus, each lane's bits beside its lane tile                 Metal3
   South   ``clk_core``, ``clk_fab``, resets, ``test_mode``, ``scan_en``    Metal2
           and the scan ports
   ======  ===============================================================  ========

Supplies
--------

``VDD`` and ``VSS`` are the block's only supplies. Each is a set of 36 vertical straps on TopMetal1
over the whole height of the block, which the SRAM array supply shares. Connect them from TopMetal2 straps of the
chip's grid with vias only.

The block's static IR drop was computed with ideal supplies at its TopMetal1 pins, on the workload's power at
typical. The specification allows 3% (36 mV) on each rail, and the chip's grid may add the rest of it at those
pins.

.. table:: Workload power and static IR drop

   ========================================  =============  =============  =============  ==============
   Figure                                    Release 1.0    Release 1.1    Release 2.0    Release 3.1
   ========================================  =============  =============  =============  ==============
   workload power at typical (mW)            52.8           52.8           29.8           37.7
   static drop on ``VDD`` (%)                0.066          0.066          0.071          0.080
   static drop on ``VSS`` (%)                0.061          0.061          0.057          0.066
   drop left to the chip's grid (mV)         35             35             35             35
   ========================================  =============  =============  =============  ==============

The figures of 2.0 are from the whole sign-off run with --record on the release layout (run record "Release 2.0
whole sign-off with --record"): 29.761 mW, and 0.86 mV on ``VDD``. Those of 3.1 are from its run with --record:
37.719 mW at 120 MHz, and 0.96 mV on ``VDD`` (3.0: 39.632 mW and 1.5 mV).

The block carries no metal fill and no density fill. The chip's fill step fills it together with the rest of the
die, and the kit's density rules are checked there.

Power
-----

Release 2.0 gates the decoders' column heads, window rings and the staging-queue entries of ``corner_wr`` on their
own write conditions, so these registers are clocked only in the cycles in which they load. The standard-cell power
of the full-load and idle windows of the workload was computed at typical on the routed netlist, with the wires
that ``make check-idle-power`` extracts:

.. table:: Standard-cell power of the workload's windows at typical (mW)

   ========================================  ==============  ==============  ==============
   Figure                                    Release 1.1     Release 2.0     Release 3.1
   ========================================  ==============  ==============  ==============
   core clock                                90 MHz          90 MHz          120 MHz
   full load, registers                      35.160          12.268          15.631
   full load, clock tree                     17.037          15.773          20.146
   full load, logic                          4.823           4.640           6.277
   full load, standard cells                 57.020          32.681          42.055
   idle, standard cells                      1.740           1.826           2.267
   idle against full load                    3.1%            5.6%            5.4%
   macros, full load and idle                27.489, 0.005   27.489, 0.005   36.651, 0.005
   ========================================  ==============  ==============  ==============

The figures of 1.1 are from its power measurement on its release layout, and those of 2.0 from
``make check-idle-power`` in the release run of 2.0. Full load is 57.3% of 1.1's. Idle rose by 0.086 mW, in
the clock tree (0.980 mW against 0.892), and stays within the 1.83 mW that release 2.0 allows. Release 3.1 draws
42.055 mW at full load at 120 MHz, 74% of the 57.0 mW that the chip's power plan carries for the block, and 2.267
mW at idle, 5.4% of full load (``make check-idle-power`` in run 69; 3.0: 44.459 and 3.186 mW).

Clocks
------

``clk_core`` (120 MHz in releases 3.0 and 3.1, 90 MHz in 2.0) and ``clk_fab`` (40 MHz) are asynchronous to each other. Every crossing between them goes
through a two-stage synchronizer inside the block, so the chip must not time the two clocks together. The
mean insertion delay inside the block, from the clock pin to the registers, is given below. The port budgets count
from the mean arrival at the registers by the ports, so the chip's clock tree must deliver each clock pin that much
ahead of the chip's own registers that talk to the block. The timing models carry the spread of the block's tree as
their clock-to-output and setup arcs.

.. table:: Mean clock arrival at the block's registers in ns, from which the port budgets count

   ============  ======  =============  =============  =============  =============
   Clock         Corner  Release 1.0    Release 1.1    Release 2.0    Release 3.1
   ============  ======  =============  =============  =============  =============
   ``clk_core``  slow    2.210          2.210          2.125          2.192
   ``clk_core``  fast    0.907          0.907          0.877          0.911
   ``clk_fab``   slow    0.664          0.664          0.781          0.929
   ``clk_fab``   fast    0.291          0.291          0.347          0.399
   ============  ======  =============  =============  =============  =============

The figures of 2.0 are sign-off's mean clock arrivals at its port registers in the release run of 2.0 (commit
a64312e, the layout of eb57bb0; the run of eb57bb0 gave the same), in which every port budget was met, and in which the view check timed the slow and fast models of 2.0 against that
sign-off and found them within tolerance. Those of 3.1 are sign-off's in run 69 (3.0: 2.358, 0.989, 0.812 and
0.358 ns).

Release 2.0 holds the mean arrival at the registers by the ports of each clock to that of 1.1, within 0.1 ns
plus 5% of 1.1's mean, so that the chip's clock tree needs no change, and the spread of these arrivals no wider
than in 1.1:

.. table:: Clock arrival at the port registers in ns (``make check-clocks`` with sign-off's parasitics, release run)

   ============  ======  =========  ============  ===========  ============  ===========
   Clock         Corner  Registers  Mean, 1.1     Mean, 2.0    Spread, 1.1   Spread, 2.0
   ============  ======  =========  ============  ===========  ============  ===========
   ``clk_core``  slow    277        2.127         2.126        0.128         0.102
   ``clk_core``  fast    277        0.889         0.903        0.044         0.040
   ``clk_fab``   slow    116        0.665         0.783        0.024         0.022
   ``clk_fab``   fast    116        0.291         0.348        0.014         0.010
   ============  ======  =========  ============  ===========  ============  ===========

The mean moved by at most 0.118 ns, against 0.206 ns allowed on ``clk_core`` and 0.133 ns on ``clk_fab`` at
slow, and 0.144 and 0.115 ns at fast. The chip can therefore deliver each clock as early as for release 1.1. All four
spreads are narrower than in 1.1. The spread comes from the block's own tree: the registers at the ports sit at opposite edges of the die, the sequencer inputs
on the west and the delay bus on the east, and before the balance stage the delay bus registers were clocked about
0.12 to 0.2 ns earlier than the sequencer's. The balance stage brings them together on sign-off's parasitics. The
timing models of 2.0 carry this spread in their clock-to-output and setup arcs, so time the chip with the models
of 2.0 and not with those of 1.1.

Releases 3.0 and 3.1 are not held to the arrival of 1.1. Their trees are built and balanced in the same way, and
the balance stage narrowed the spreads alone. On sign-off's parasitics (``make check-clocks``, run 69) the port
registers of 3.1 are clocked at a mean of 2.270 ns at slow and 0.951 ns at fast on ``clk_core``, 0.143 and 0.062
ns later than in 1.1, and at 0.930 and 0.400 ns on ``clk_fab``, with spreads of 0.217, 0.086, 0.070 and 0.034 ns
(3.0: 2.358 and 0.995 ns, 0.813 and 0.358 ns, spreads 0.137, 0.040, 0.035 and 0.015 ns). The chip's tree for the
120 MHz variant must deliver each clock that much earlier than its own registers that talk to the block, and it
times the block with the models of 3.1, which carry these arrivals.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low, asserted asynchronously and released inside the block through a
two-stage synchronizer on their own clock. Either can be asserted alone.

.. table:: Reset of one domain alone

   ==============  ================================================================================================
   Reset           What the block does
   ==============  ================================================================================================
   ``rst_core_n``  Clears lines, jobs, slots, queues, column entries, ``CTRL``, ``CODE`` and ``EVENTS``. In
                   release 1.1 ``CTRL`` holds ``MUTE`` as well, so a core reset unmutes the delay bus.
                   ``dly_valid`` and ``seq_desc_ready`` fall at once. The store and corner buffers keep their
                   contents. Core registers and the store answer ERROR over AHB until the core has left reset.
   ``rst_fab_n``   Returns the AHB slave to idle (``ahb_hreadyout`` high, ``ahb_hresp`` low) and drops a transfer in
                   its data phase. The core keeps running and keeps its registers, ``MUTE`` included. After the
                   reset the slave flushes its channel to the core before it takes a new core access.
   ==============  ================================================================================================

The AHB master must start no transfer before the third rising edge of ``clk_fab`` after ``rst_fab_n`` rises.

Host and sequencer rules
------------------------

When a descriptor and a ``CTRL`` write reach the block together, the descriptor wins, and a reset of one domain
alone can leave the host unaware of ``MUTE``. The chip's host software and scan sequencer must therefore keep these
rules (Karst-DLY interface, Rules for the host and the sequencer):

* The host changes a bit of ``CTRL`` by reading ``CTRL`` and writing the value back with only that bit changed,
  because a ``CTRL`` write sets both ``LOAD_LOCK`` and ``MUTE``. A table load therefore reads ``CTRL``, writes it
  with ``LOAD_LOCK`` set, loads, reads ``CTRL`` again and writes it with ``LOAD_LOCK`` clear. This sequence also
  works on release 1.0.
* The sequencer offers no descriptor from before the host writes ``MUTE`` until that write has its OKAY. A
  descriptor that reaches the block together with the write is accepted, and the write is refused.
* After a core reset ``MUTE`` and ``CODE`` are clear. The sequencer holds its descriptors until the host has
  restored ``CTRL`` and ``CODE``.
* After a fabric reset the core keeps ``MUTE``, and ``LINK`` does not show it. The host reads ``CTRL`` to learn
  whether the bus is muted.

Port budgets
------------

Sign-off timed every port with a 4x buffer (``sg13g2_buf_4``) driving each input and clock, and 10 fF on each
output, which stand for the chip's repeaters and a short wire. The budgets are the share of the period that the
block may use, counted from the mean clock arrival at its port registers.

.. table:: Port budgets

   ======================  ======  =========================  ===========================
   Ports                   Mode    Input (block's share)      Output (block's share)
   ======================  ======  =========================  ===========================
   ``seq_*``               func    5.0 ns of 8.333 ns         5.0 ns (``seq_desc_ready``)
                                   (2.0: of 11.111 ns)
   ``dly_*``               func    -                          5.6 ns of 8.333 ns
                                                              (2.0: of 11.111 ns)
   ``ahb_*``               func    10.0 ns of 25 ns           11.0 ns of 25 ns
   ``scan_*``              func    5.0 ns                     5.0 ns
   every port              shift   20.0 ns of 50 ns           20.0 ns of 50 ns
   ======================  ======  =========================  ===========================

The budgets outside the block are the same in nanoseconds in releases 3.0 and 3.1, so the block keeps 3.333 ns
inside for the descriptor inputs and 2.733 ns for the delay bus. The worst of these at slow in 3.1 is a descriptor
input, +0.358 ns, and the delay bus keeps +1.277 ns (run record "Release 3.1"; 3.0: +0.562 and +1.285 ns).

The resets have no budget. They are bounded by a maximum delay from the pin to the synchronizers and to the
flip-flops that they clear.

Test
----

The block has eight scan chains of flip-flops with a scan multiplexer, stitched by placement. In ``shift`` mode
``test_mode`` is high for the whole test, ``scan_en`` is high while shifting, and both clocks run at 20 MHz.
``test_mode`` bypasses the reset synchronizers and holds the SRAM enables low. There is no lockup latch, because
each chain stays within one clock.

.. table:: Scan chain lengths in flip-flops

   ======  ============  ===================================  ==================================================
   Chains  Clock         Release 1.0                          Release 1.1
   ======  ============  ===================================  ==================================================
   0 to 6  ``clk_core``  1,465, 1,463, 1,464, 1,463, 1,464,   as in 1.0, except chain 3 with
                         1,464 and 1,466                      1,464
   7       ``clk_fab``   160                                  160
   ======  ============  ===================================  ==================================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` in the order of placement, and ends on a flip-flop that the
reset clears, so that ``scan_out`` is known after reset. The order is in the routed netlist. In release 1.1 the
``MUTE`` flip-flop joins chain 3, the chain of ``u_table_ctrl.load_lock``, through a spare scan
multiplexer, so that chain is one flip-flop longer and the others keep their lengths.

Release 2.0 has the same eight chains on the same ports, stitched again in the order of its own placement:
1,465, 1,463, 1,464, 1,465, 1,464, 1,463 and 1,466 flip-flops on chains 0 to 6 (``clk_core``) and 160 on chain 7
(``clk_fab``), 10,410 in all, each shifting in the scan check of the release run. Release 3.0 has 130 fewer
flip-flops (the store capture registers and the two bank select delays), 10,280 in all: 1,445 or 1,446 on each of
chains 0 to 6 and 160 on chain 7, each shifting in ``make check-scan`` of the run of 5cc3c36. Release 3.1 has
10,281, the one more being the clocked copy of the core reset: 1,445 to 1,447 on chains 0 to 6 and 160 on chain
7, each shifting in ``make check-scan`` of run 69.

Views
-----

``make views`` writes the hand-off views from the routed layout into ``build/karst_dly/views/``. The abstract and
the three timing models of release 3.1 are also committed in views/, and the whole sign-off run shows that they
equal the ones it has just built. Those of release 1.1 are kept in views/1.1/.

.. table:: Hand-off views

   ================================  =====================================================================
   File                              Content
   ================================  =====================================================================
   ``karst_dly.gds``                 routed layout with the kit's cells and SRAMs merged
   ``karst_dly.lef``                 abstract: outline, signal pins, supply pins on TopMetal1,
                                     obstructions on Metal1 to Metal5
   ``karst_dly_slow.lib``            timing model at 1.08 V, 125 C, capacitance of the extraction times 1.12
   ``karst_dly_typ.lib``             timing model at 1.20 V, 25 C, nominal extraction
   ``karst_dly_fast.lib``            timing model at 1.32 V, -40 C, capacitance of the extraction times 0.88
   ``karst_dly.v``                   routed netlist
   ``karst_dly_slow.spef``, ...      parasitics of each corner, on the same capacitance as its model
   ``karst_dly_func.sdc``,           constraints of both modes
   ``karst_dly_shift.sdc``
   ================================  =====================================================================

Each model was written in a session with only its corner loaded, from the functional constraints without driving
cells, so that no arc counts a driver's delay. The models leave out the resets' maximum-delay bounds and the
crossings, which the block closes on its own. ``make check-views`` times the abstract and each model in a top of
its own against the port budgets and compares every interface's worst slack with the block's sign-off.

The views of release 1.1 were written in the same way by ``make eco-views`` from its ECO layout, at its release
commit, and its abstract equals that of 1.0. The views of release 2.0 replace them all: its layout, netlist,
parasitics and timing models are new, its abstract equals that of 1.1 but for the antenna figures of the pins
(see Outline and pins), and the constraints of both modes are unchanged. The views of release 3.0 replace
those of 2.0 at the head of main: its layout, netlist, parasitics and timing models are new, its abstract equals
that of 2.0 but for the antenna figures, and its functional constraints give the core clock 8.333 ns and the store
read its multicycle path. ``make check-views`` found its slow and fast models within tolerance of its sign-off.
The views of release 3.1 replace those of 3.0 in the same way: its layout, netlist, parasitics and timing models
are new, its abstract equals that of 3.0 but for the antenna figures, and the constraints are those of 3.0.
``make check-views`` found its slow and fast models within tolerance of its sign-off in run 69. The views of 2.0
are rebuilt at commit a64312e, and those of 3.0 at 62f5b77.

Spare cells
-----------

The block holds spare groups, each of a flip-flop with reset, a two-input NAND and NOR, an inverter, a 2-to-1
multiplexer, a buffer and a three-input AND-OR-invert, with inputs tied low through two ``sg13g2_tielo`` cells and
outputs open. Their instance names begin with ``spare_``, followed by the region, the group number and the kind. A
metal fix disconnects the inputs that it needs from the tie net and wires them in. The groups are spread over every
logic region at a pitch of about 200 to 320 um, as the specification's spare-cell section gives.

Release 1.0 holds 50 groups (5,897 um2, 0.46% of cell area). Release 1.1 was such a fix. It wired 12 of these
350 spare cells into ``CTRL.MUTE``, as the specification's Release 1.1 section lists. Release 2.0 places its
spare groups again, 49 groups of 5,779 um2 (0.52% of the placed cell area, build of commit a7c05cd), and every
spare cell is tied low. Release 3.0 holds 48 groups of 5,661 um2 (0.51% of the placed cell area), and release 3.1
49 groups of 5,779 um2 (0.52%), every cell tied low.
