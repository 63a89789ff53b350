Karst-DLY integration notes
===========================

Karst-DLY is delivered as one hard block, ``karst_dly``, for the quadrant slots of the probe ASIC. These notes give
what you need to place it, connect it, time it and test it at the chip level. The ports and registers are in the
Karst-DLY interface and the function in the Karst-DLY specification.

Release 1.1 is the first metal revision of release 1.0. It adds ``CTRL.MUTE``, which lets lines run with the delay
bus silent, and keeps the outline, pins and abstract of 1.0. Where a figure changes, these notes give the 1.1
figure beside that of 1.0. Figures are from the release runs recorded in runs/.

Outline and pins
----------------

The block is a rectangle of 2,758.56 x 1,980.72 um (5.464 mm2), with its core at an offset of 10.08 um by
11.34 um. All signal pins lie on the die edge, on Metal2 (south edge) and Metal3 (west and east edges), at the
pitch of the router's tracks. Inside the outline Metal1 to Metal5 are obstructed. TopMetal1 carries only the
block's supply straps, which are its supply pins, and TopMetal2 is left free for the chip.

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

   ========================================  =============  ========================
   Figure                                    Release 1.0    Release 1.1
   ========================================  =============  ========================
   workload power at typical (mW)            52.8           52.8
   static drop on ``VDD`` (%)                0.066          0.066
   static drop on ``VSS`` (%)                0.061          0.061
   drop left to the chip's grid (mV)         35             35
   ========================================  =============  ========================

The block carries no metal fill and no density fill. The chip's fill step fills it together with the rest of the
die, and the kit's density rules are checked there.

Clocks
------

``clk_core`` (90 MHz) and ``clk_fab`` (40 MHz) are asynchronous to each other. Every crossing between them goes
through a two-stage synchronizer inside the block, so the chip must not time the two clocks together. The
mean insertion delay inside the block, from the clock pin to the registers, is given below. The port budgets count
from the mean arrival at the registers by the ports, so the chip's clock tree must deliver each clock pin that much
ahead of the chip's own registers that talk to the block. The timing models carry the spread of the block's tree as
their clock-to-output and setup arcs.

.. table:: Mean clock arrival at the block's registers in ns, from which the port budgets count

   ============  ======  =============  ==============================
   Clock         Corner  Release 1.0    Release 1.1
   ============  ======  =============  ==============================
   ``clk_core``  slow    2.210          2.210
   ``clk_core``  fast    0.907          0.907
   ``clk_fab``   slow    0.664          0.664
   ``clk_fab``   fast    0.291          0.291
   ============  ======  =============  ==============================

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
   ``seq_*``               func    5.0 ns of 11.111 ns        5.0 ns (``seq_desc_ready``)
   ``dly_*``               func    -                          5.6 ns of 11.111 ns
   ``ahb_*``               func    10.0 ns of 25 ns           11.0 ns of 25 ns
   ``scan_*``              func    5.0 ns                     5.0 ns
   every port              shift   20.0 ns of 50 ns           20.0 ns of 50 ns
   ======================  ======  =========================  ===========================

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

Views
-----

``make views`` writes the hand-off views from the routed layout into ``build/karst_dly/views/``. The abstract and
the three timing models are also committed in views/, and the whole sign-off run shows that they equal the ones
it has just built.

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

The views of release 1.1 are written in the same way by ``make eco-views`` from its ECO layout, into
``build/karst_dly_eco/views/``, and its three timing models are committed in views/1.1/. Its
abstract must equal that of 1.0, so the chip's floorplan and routing need no change. Its layout, netlist,
parasitics and timing models replace those of 1.0, and the constraints are unchanged.

Spare cells
-----------

The block holds 50 spare groups (5,897 um2, 0.46% of cell area), each of a flip-flop with
reset, a two-input NAND and NOR, an inverter, a 2-to-1 multiplexer, a buffer and a three-input AND-OR-invert, with
inputs tied low through two ``sg13g2_tielo`` cells and outputs open. Their instance names begin with ``spare_``,
followed by the region, the group number and the kind. A metal fix disconnects the inputs that it needs from the
tie net and wires them in. The groups are spread over every logic region at a pitch of about 200 to 320 um, as the
specification's spare-cell section gives.

Release 1.1 is such a fix. It wires 12 of the 350 spare cells into ``CTRL.MUTE``, as the
specification's Release 1.1 section lists, and the others stay tied low for later fixes.
