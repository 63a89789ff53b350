First routed layouts and the first whole sign-off
=================================================

These runs took the placed design through the clock tree, routing and the GDS merge, and ended with
two whole sign-off runs of ``karst_dly``. The netlist grew between the runs as the RTL changed,
from 54,449 to 54,661 cells (10,409 registers in the last). The core is 2738.4 x 1958.0 um, and the
last layout fills 55.7% of it.

Run 1, first route
------------------

The first layout routed with no global-route overflow and no router violation. The quick sign-off
(``--only slack,electrical``) failed on two items::

   fail port_buffers: 108 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ...
   fail hold/func/fast_1p32V_m40C: -0.020729 ns (at least 0), scan_in[2] to u_resid_dec0.u_queue.data[39]$_DFFE_PP0P_/SCD

The flow never buffered its ports, and repairs had hung logic straight on the port nets. The hold miss
is on a scan input. The flow read +0.059 ns of hold at the fast corner on its own extraction, so a
margin of 0.05 ns was too thin against sign-off's parasitics. The SRAM clock pins were also hung on
nets of the register tree, chosen by an estimate of their arrival. The added wires slowed those nets,
and the top lane tile got only 0.03 ns of advance.

The fix buffers every port at placement, holds the nets between ports and their buffers against later
repairs, and moves the clock root buffers beside their pins, so that no antenna diode lands on a port
net. The hold margin went to 0.08 ns before routing and 0.05 ns after global routing, with 0.05 ns more
at the SRAM clock pins. Each SRAM branch now feeds its clock pins from the coarse gate output, through
a buffer beside the gate and a chain of ``sg13g2_buf_16`` every 800 um, so the register tree carries
no extra load.

Run 2, ports and SRAM feeds
---------------------------

Slack and electrical passed (setup +2.284 ns, hold +0.068 ns). A run of the clock, constraint and
layout checks then failed one item::

   fail pins: 302784 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_100/VDD, ...

The DEF keeps no supply connection rules, so after the power grid step ``global_connect`` in
later steps tied nothing. Every step that adds cells now sets the rules again before it connects.

Run 3, whole sign-off
---------------------

The whole run took 33 minutes and ended ``SIGNOFF FAIL`` with 27 checks passed. Timing, clocks,
electrical rules, routing, antennas, the grid, static drop, DRC and LVS all passed. Three checks
failed::

   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": dly_index[0], dly_index[1]
   fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], seq_desc_data[15], seq_desc_data[31]
   fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 2 set aside)
   error run: runs/signoff.csv has no row for karst_dly: run once with --record, and commit it

The constant outputs and unread inputs are what the specification defines (``dly_index`` is 4 t, a
transfer is decoded on ``ahb_htrans[1]``, and bit 15 of the x and y positions is ignored), so they are
now listed under ``[[allow]]`` with that reason. The mutant score belongs to the testbench. The record
had no baseline yet. The short report is in ``first_signoff.txt`` beside this file.

Run 4, whole sign-off with the record
-------------------------------------

The same layout was run again with the new ``[[allow]]`` entries, a testbench that had gained tests
meanwhile, and ``--record``, which wrote 19 figures to ``runs/signoff.csv``. It took 34 minutes and
ended::

   PASS  structure    7 of 7 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 1394 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS karst_dly: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of run 3. The short report is in ``second_signoff.txt``.

Results
-------

.. table:: Before and after

   ============================  ==========  ==========  ==========
   Figure                        Run 1       Run 2       Run 3
   ============================  ==========  ==========  ==========
   Setup slack, slow (ns)        +1.998      +2.284      +1.547
   Hold slack, fast (ns)         -0.021      +0.068      +0.078
   Ports without a buffer        108         0           0
   Supply pins off their net     not run     302,784     0
   Hold buffers (share of area)  2.04%       1.42%       0.85%
   Cell area (um2)               1,258,139   1,257,272   1,257,319
   ============================  ==========  ==========  ==========

Run 3 met setup and hold in both modes at every corner. Hold slack was +0.267 ns at slow and
+0.078 ns at fast, on scan inputs in both modes. The worst setup path runs inside an interpolation
lane (``weight_x_q`` to ``near_low``). The wire length is 3.75 m with 504,210 vias, and the static
drop is 0.07% on VDD.

.. table:: SRAM clock advance of run 3 at slow, by the flow's estimate after the tree

   ====================  =======================  ===================
   SRAM                  Buffers after the feed   Advance
   ====================  =======================  ===================
   node store bank 0     2                        0.947 ns
   node store bank 1     3                        0.868 ns
   lane tile 0 near/far  2 / 2                    0.886 / 0.914 ns
   lane tile 1 near/far  2 / 2                    0.834 / 0.830 ns
   lane tile 2 near/far  3 / 3                    0.624 / 0.628 ns
   lane tile 3 near/far  3 / 4                    0.596 / 0.471 ns
   ====================  =======================  ===================

The advance falls short of the specification's 1.0 ns in the upper lane tiles. Their clock travels
from the gate at the south edge through up to 1.7 mm of buffered wire, while the registers that drive
their inputs arrive at about 1.65 ns. Hold repair covered the rest within the cap.

Not checked
-----------

The kit's extra DRC rules and the density rules were not run (``extra_rules = false``). The stricter
antenna deck that the closing notes give was not run. The SRAM advance above is the flow's estimate
on placement parasitics, and sign-off does not report it. The outline is not frozen yet, so the core
follows the synthesized area.

The GDS merge stops when a via that the routed nets name is not built. It was seen to fail with the
technology LEF left out, on 10 of the 18 via kinds (``Via1_XY`` and others), while the via shapes
inside the cells still counted over a million.

Next
----

To raise the advance of the upper lane tiles, the corner-buffer gate could feed them from a trunk that
runs up the buffer column ahead of the register tree.
