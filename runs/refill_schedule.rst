Refill schedule
===============

These model runs decided the decode schedule. Each is ``python3 -m model.refill`` at the deepest node, from the
crossing (or frame 1 of a line start) until the next cell is loaded, against 24 frames (75% of the 32-frame
guarantee). The bench was rerun on the RTL after each change.

Run 1, planned schedule
-----------------------

The model of the first RTL missed the limit in every case::

   line start         29.98 frames alone, 58.98 with a pending line
   depth crossing     27.86 alone, 58.98 with a pending line
   lateral crossing   29.98 alone, 55.98 with a pending line

A cycle-by-cycle reading gave three causes. The 16 heads of a record all go to lane 0, so lane 0's 12-entry queue
stalled the decoder while the other queues ran dry, and a node took 5 frames of refill cycles instead of 4. A walk
in one decoder put it a node behind the other, and both then wrote one face, which halves the write capacity. A
pending line's whole-cell job that had just started at a crossing held the decoders for about 20 frames before the
active line's job could start.

The fix held back each head write until just before the other values of its group, decoded in barrier steps of
one node a decoder, kept column entries per line context, and let a pending step start only where the active line
is at least 10 frames from its next crossing.

Run 2, barrier steps
--------------------

The pending line no longer moved any figure, and the +z crossing fell to 17.00 frames. Two cases stayed over::

   depth crossing -z    32.90 frames: the new near node needs a walk from node 0 at every barrier
   lateral crossing x   25.98 frames: the walks of the two decoders fall in different steps

The fix lets a decoder take an unheld column first, so both walk in step 0, and step back one node by subtracting
the deeper node's head residuals instead of walking from node 0.

Run 3, column order and step back
---------------------------------

.. table:: Refill at the deepest node (frames)

   ========================  ==========  ==========  ==========
   Case                      Run 1       Run 2       Run 3
   ========================  ==========  ==========  ==========
   line start                29.98       32.90       21.93
   depth crossing, +z        27.86       17.00       17.00
   depth crossing, -z        27.86       32.90       18.82
   lateral crossing          29.98       25.98       21.93
   with a pending line       up to 58.98 no change   no change
   least lead time (cycles)  3,264       4,218       3,330
   ========================  ==========  ==========  ==========

Every case is within the limit, and the model exits 0. The cost is register area: each decoder grew from about
110,000 to 170,000 um2, almost all of it the two extra column entries of 512 bits each. The bench's ``lead`` run
holds lines that underrun without the column order or without the step back, and its ``pending`` run holds lines
that underrun without the 10-frame rule.
