Karst-DLY integration notes
===========================

Karst-DLY is delivered as one hard block, ``karst_dly``, for the quadrant slots of the probe ASIC. This page tells
you what you need to place it, connect it and time it at the chip level. The ports and registers are in the
interface description and the function in the specification.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/karst_dly/views/``:

.. table:: Hand-off views

   ================================  ==============================================================
   File                              Content
   ================================  ==============================================================
   ``karst_dly.gds``                 routed layout with the kit's cells and SRAMs merged
   ``karst_dly.lef``                 abstract: outline, pins, obstructions on Metal1 to TopMetal1
   ``karst_dly_slow.lib`` and        timing model at each corner, each written in a session with
   ``_typ``, ``_fast``               only that corner loaded
   ``karst_dly.v``                   final netlist
   ``karst_dly_slow.spef``, ...      extracted parasitics at each corner
   ``karst_dly_func.sdc``,           constraints for both modes
   ``karst_dly_shift.sdc``
   ================================  ==============================================================

Place and power
---------------

The block is a rectangle at an aspect of 1.4 to 1, with signal pins on Metal2 and Metal3 and supply pins on
TopMetal1. TopMetal2 is left free for the chip's own grid. Connect ``VDD`` and ``VSS`` from TopMetal2 straps to
the block's TopMetal1 straps with vias only. The block uses its share of the static IR-drop limit measured from
its TopMetal1 pins, so the chip grid must keep its own drop to that point within the rest of the 3% of each rail.

.. table:: Pin edges

   ======  ===================================================
   Edge    Ports
   ======  ===================================================
   West    AHB-Lite slave, line descriptors, transmit start
   East    delay bus
   South   clocks, resets, ``test_mode``, ``scan_en``, scan chains
   ======  ===================================================

Clocks and resets
-----------------

``clk_core`` and ``clk_fab`` are asynchronous to each other. Port budgets are counted from the mean clock arrival
at the block's port registers, so the chip's clock tree must deliver the block's clock pin with the latency that the
timing model gives. Both resets are asserted asynchronously and released inside the block through two-stage
synchronizers. The AHB master must start no transfer before the third rising edge of ``clk_fab`` after
``rst_fab_n`` rises.

Test
----

In ``shift`` mode ``test_mode`` is high, ``scan_en`` is high during shift and both clocks run at 20 MHz. Chains 0 to
6 run on ``clk_core`` and chain 7 on ``clk_fab``, with no lockup latch, so each chain stays within one clock. The
chip's test controller must hold ``test_mode`` high for the whole test, because it bypasses the reset synchronizers
and holds the SRAM enables low.
