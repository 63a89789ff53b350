Karst-DLY specification
=======================

Karst-DLY is the receive-focus delay-table decoder of one 256-element quadrant of the probe's 1,024-element
matrix array. For every focal point of a receive line it produces one 16-bit delay for each of the 256 elements,
four delays a cycle, and drives them to the micro-beamformers. The delays are trilinearly interpolated from a coarse
Cartesian grid of delay nodes that is held, losslessly coded, in an on-block node store. The block is one flat
design, ``karst_dly``, on IHP SG13G2 with the approved cell list. Release 3.0 and its mended release 3.1 run the
core clock at 120 MHz, three times the 40 MSPS receive sample rate of the probe's faster variant, and release 2.0
at 90 MHz.

The ports, the register map and the behaviour at each port are given in the Karst-DLY interface. This document
gives the function, the data formats, the timing of a line, the clocking and the floorplan, and it derives the
sizes and margins.

Data flow
---------

A line descriptor arrives from the scan sequencer and is held in the line sequencer (``line_seq``). The sequencer
walks the focal points of the line ahead of time, finds each grid cell that the line passes through, and hands the
cells, in the order the line will reach them, to the two residual decoders (``resid_dec``). Each decoder reads one
bank of the node store (``node_store``), decodes one coded residual a cycle, rebuilds the node delays and sends
each 16-bit value, through a staging queue in ``corner_wr``, into one of the eight corner buffers (``corner_buf``).
When the transmit start strobe arrives, the sequencer runs one frame for each focal point. In a frame every
interpolation lane (``interp_lane``) reads the eight corners of one element a cycle and interpolates one delay, and
the output stage (``out_stage``) drives four delays and the element index on the delay bus.

The host loads the store and the configuration over the AHB-Lite slave (``ahb_slave``, fabric clock). Every access
that needs the core goes through one request and acknowledge channel to ``table_ctrl``, which carries it out only
while the core is idle.

.. table:: Units

   ==================  ==========  ===========================================================================
   Unit                Clock       Function
   ==================  ==========  ===========================================================================
   ``ahb_slave``       fabric      AHB-Lite slave, local registers, requests to the core
   ``table_ctrl``      core        store reads and writes and core register accesses, only while idle
   ``node_store``      core        two ``sram_2048x64`` banks; bank 0 is read by decoder 0, bank 1 by decoder 1
   ``line_seq``        core        descriptor queue, prefetch walk, slot tracking, frame timer, weights
   ``resid_dec`` (x2)  core        one coded symbol a cycle, prediction, corner values
   ``corner_wr``       core        a staging queue for each corner buffer and the write scheduler
   ``corner_buf``      core        eight ``sram_256x64``, a near and a far buffer for each lane
   ``interp_lane`` x4  core        eight corners and three 8-bit weights to one 16-bit delay a cycle
   ``out_stage``       core        delay bus registers and the beat gate
   ==================  ==========  ===========================================================================

Geometry
--------

Grid and cells
~~~~~~~~~~~~~~

Nodes lie at integer grid coordinates (x, y, z) with 0 <= x < 8, 0 <= y < 8 and 0 <= z < 16, where z is depth. A
table may use any sub-grid that fits in the store (see Node store). A cell (cx, cy, cz) is the box between nodes
cx and cx + 1, cy and cy + 1, cz and cz + 1. Its eight corners are the nodes (cx + dx, cy + dy, cz + dz) with dx,
dy and dz each 0 or 1. The four corners with dz = 0 form the near face and the four with dz = 1 the far face.
Within a face, a corner is numbered by its field index f = 2 dy + dx.

Positions
~~~~~~~~~

A position has three unsigned 16-bit coordinates in units of 1/4096 of a grid step. For x and y, bits [14:12]
give the cell index and bit 15 is ignored. For z, bits [15:12] give the cell index. Bits [11:4] of each coordinate
are the 8-bit weight of that axis (wx, wy, wz), and bits [3:0] are only carried. Corner node coordinates wrap
(x and y modulo 8, z modulo 16). The table compiler keeps every line inside its grid, so the wrap is never used by a
valid table. It is stated so that every input has a defined result.

Line descriptor
~~~~~~~~~~~~~~~

.. table:: Line descriptor (``seq_desc_data``)

   =========  ========  =====================================================================
   Bits       Field     Meaning
   =========  ========  =====================================================================
   [15:0]     x0        x of focal point 0
   [31:16]    y0        y of focal point 0
   [47:32]    z0        z of focal point 0
   [59:48]    dx        x step per focal point, two's complement, 1/4096 of a grid step
   [71:60]    dy        y step per focal point, two's complement
   [83:72]    dz        z step per focal point, two's complement
   [95:84]    count     focal points in the line, 1 to 4095; 0 means 4096
   =========  ========  =====================================================================

Focal point k (k = 0 to count - 1) lies at p(k) = p(0) + k s, computed per coordinate modulo 2^16 with the step
sign-extended to 16 bits. Its cell is c(k). The table compiler guarantees that crossings are at least 32 focal
points apart, that is, c(k) differs from c(k - 1) in one coordinate by one, and only when c(j) = c(j - 1) for the 31
points before.

Node store
----------

Banks and index
~~~~~~~~~~~~~~~

Node (x, y, z) is held in bank b = (x + y) mod 2, so every cell has four corners in each bank. Within a bank the
node's index is n = 32 z + 4 y + x/2 (integer division, 9 bits). Words 0 to 127 of each bank hold the index: entry
n is bits [16 f + 15 : 16 f] of word n / 4 with f = n mod 4, and its bits [10:0] give the word address at which
the node's record starts. Bits [15:11] of an entry are zero. Records start at word boundaries, at word 128 or
above, and the table compiler writes an entry only for the nodes of its grid.

Bit order
~~~~~~~~~

A record is a stream of bits read from bit 63 of its first word down to bit 0, then from bit 63 of the next word.
The table compiler pads the last word of a record with zeros.

Record
~~~~~~

A record holds 256 coded residuals, one for each element. Elements are numbered e = 0 to 255 and grouped in 16
groups of 16 (group g = e / 16, position j = e mod 16). The record holds first the 16 group heads (j = 0) in group
order, then the other 15 elements of group 0 in position order, then those of group 1, and so on to group 15.

.. table:: Prediction

   ================================  =====================================================
   Element                           Predicted from
   ================================  =====================================================
   head (j = 0) of node (x, y, 0)    zero
   head (j = 0) of node (x, y, z)    the same head of node (x, y, z - 1)
   position j >= 1                   element e - 1 of the same node
   ================================  =====================================================

The value of an element is v = (p + r) mod 2^16, where p is its prediction and r the decoded residual.

Code
~~~~

The residual r is a 16-bit two's complement number. It is mapped to u = 2r when r >= 0 and to u = -2r - 1 when
r < 0, so 0 <= u < 65536. The code is the Exp-Golomb code of order K (``CODE.K``, 0 to 3): with m = u + 2^K and
L = floor(log2 m), the codeword is L - K zero bits followed by the L + 1 bits of m, most significant first. A
codeword is therefore 2 L - K + 1 bits long, with at most 16 leading zeros and at most 33 bits in all.

Decoding
--------

Decode jobs and steps
~~~~~~~~~~~~~~~~~~~~~

The sequencer gives the decoders jobs: a cell, the line that needs it and the slot into which it must be written.
Both decoders work on the same job, each on the four corners in its own bank, which lie in two columns (x, y). A
decoder takes its two columns in order of their lowest field index, except that a column that matches none of the line's column entries
goes first when the other column matches one. The column order is fixed at the job's first step. The decoder then
decodes four nodes in this order:

.. table:: Decode order

   =========  ==================================================================================
   Decoder    Order (steps 0 to 3)
   =========  ==================================================================================
   0          first column near, first column far, second column near, second column far
   1          first column far, first column near, second column far, second column near
   =========  ==================================================================================

A job is carried out in four steps. In step i each decoder decodes node i of its own order, with any walk that the
node needs, and the next step starts only when both decoders have finished step i. So the two decoders always
write opposite faces, and all eight buffers take writes. Between two steps the sequencer may turn to another job
(see Prefetch and slots).

Column state and walks
~~~~~~~~~~~~~~~~~~~~~~

Each decoder keeps four column entries, two for each of the sequencer's two line contexts. A line context keeps its
entries when its line moves from pending to active, so the pending line's decoding never disturbs the heads that
the active line needs. An entry holds a column (x, y), a depth h, the 16 head values of node (x, y, h) and, when
marked valid, those of node (x, y, h - 1). At the start of each step, a column of the job that matches one of its
line's two entries keeps it, and the other column takes the entry that matched nothing.

To decode node (x, y, d) the decoder needs the heads of node d or of node d - 1 in the column's entry (node 0 needs
neither). If neither is there but the entry holds the heads of node d + 1, it steps back: it reads the 16 head
residuals of node d + 1 and subtracts them from that node's heads, which gives the heads of node d for one record
start and 16 symbols. Otherwise it first walks: for each node from 0 to d - 1 it reads the index entry, decodes the
16 head residuals of the record and drops the rest. A node whose heads are already known is decoded with those
heads (its head residuals are read and ignored). A node decoded from the heads of node d - 1 yields its own heads.

Whenever the heads of node k are found, the entry is updated:

* if k = h + 1, the old heads become those of h - 1 (valid) and h becomes k;
* if k = h - 1 by a step back, the heads of k become the older heads (valid) and h stays;
* if k = h, or k = h - 1 with valid older heads, nothing changes;
* otherwise h becomes k and the older heads are marked invalid.

So a depth crossing needs at most one step back, a lateral crossing walks the new column of each bank in the same
step of both decoders, and a line that starts in columns already held walks only where the held heads do not
serve.

While ``CTRL.LOAD_LOCK`` is set every column entry is cleared, because a new table or a new ``CODE.K`` makes the
held heads wrong.

Writes
~~~~~~

Every decoded node (not a walk) writes its 256 values. Element e of a node at field f goes to the buffer of lane
e mod 4 on the node's face, at word address 64 s + e / 4 for slot s, into bits [16 f + 15 : 16 f]. The 16 heads
lie first in the record but all belong to lane 0, so their writes are held back: the head of group g is written
just before the other 15 values of group g. Each group's 16 writes then go to lanes 0, 1, 2 and 3 in turn, and no
staging queue takes a burst. The write data
is the value repeated four times with a 4-bit field mask, which is fanned out to the macro's data and bit-mask pins
beside the macro.

Decoder timing
~~~~~~~~~~~~~~

A decoder decodes one symbol a cycle whenever its bit window holds at least 33 unread bits and its target staging
queue has room. The bits are counted in whole words, so the window must hold two words, or one word with the bit
position below 32. The position advances by the length of each codeword, and the oldest word is dropped when it
passes 64.

At 8.333 ns the store macro needs more than one period from clock to data out, so each store bank is accessed at
most every other cycle. A decoder reads its record words on a credit of four words held in the window or in flight,
and never in the cycle after a read. A word is written from the macro straight into the window two cycles after its
access edge and can be used from the cycle after that, so it never reaches the symbol loop combinationally. The
window therefore receives at most 32 bits a cycle, while a codeword can be 33 bits long.

A record start (the index read and the first record word) still takes at most 8 cycles before its first symbol.
After that a run of 32-bit or 33-bit codewords waits for words. With every codeword 33 bits long the second symbol
of a record waits one cycle, and the held-back head writes, which take no bits, let the window catch up. A walked
node or a step back (one record start and 16 symbols) then takes at most 25 cycles, and a decoded node 281 cycles
when the staging queues do not stall it. With codewords of at most 31 bits no symbol waits, and the figures of
release 2.0 hold (24 and 280 cycles, with a store read every cycle). The refill budget below assumes the longest
codewords in every record.

Corner buffers and staging
--------------------------

Each lane has a near buffer and a far buffer. A buffer word holds the four corners of one face for one element.
Each buffer has four slots of 64 words: slot s holds words 64 s to 64 s + 63.

``corner_wr`` has a staging queue of 12 entries for each buffer. An entry holds the word address, the field and the
value. A decoder stalls while its target queue is full. When both decoders push into one queue in the same cycle,
decoder 0 goes first and decoder 1 waits one cycle. Each buffer takes at most one write a cycle. While a line runs
its frames, writes are made only in the 16 refill cycles of each frame. In every cycle outside a running line, every
buffer can be written.

A slot is loaded when both decoders have decoded every node of its job and every write of that job has reached its
buffer.

Line sequencer
--------------

Descriptors and lines
~~~~~~~~~~~~~~~~~~~~~

The sequencer holds two lines: the active line and a pending line. ``seq_desc_ready`` is high when no pending line
is held, ``CTRL.LOAD_LOCK`` is clear, no host access is being carried out, and the core is out of reset. A descriptor
accepted with no line held becomes the active line. Otherwise it becomes the pending line. Each line takes the line
context that the previous line did not use, so the two contexts alternate. When the active line has
driven its last frame, the pending line becomes the active line.

The active line waits for the transmit start strobe. ``seq_tx_start`` high in a cycle while the active line waits
starts the line. A strobe while no line waits, or while the active line is running its frames, is ignored and sets
``EVENTS.TX_IGNORED``.

Prefetch and slots
~~~~~~~~~~~~~~~~~~

The four slots are shared by the active and the pending line. Each line holds at most two slots: its current cell
and its next cell. The sequencer walks each line's focal points ahead of its frames, one point a cycle, to find the
cells in the order the line reaches them, and opens a decode job for a cell as soon as the line holds fewer than
two slots and a slot is free. A slot is freed when the first frame of a focal point in a later cell of its line
starts, or when its line has driven its last frame. When a line ends, a step of its jobs that is running is
finished and the job's other steps are dropped, so ``STATE.IDLE`` rises at most 700 cycles after the last frame:
one step, a walk of up to 15 nodes, a decoded node and its writes, ends up to 657 cycles after the last frame in
the reference model with every codeword 33 bits long.

A step of the active line's job starts whenever one is open. A step of the pending line's job starts only when the
active line has no step to run and either the active line's walk has reached the end of its line, or the active
line is at least 10 frames from entering its next cell (its next crossing point less its current focal point,
counted from point 0 before its strobe). The active line needs the decoders again only when it enters its next
cell, and 10 frames (800 cycles) cover one step: 256 writes at 64 a frame for one decoder, a walk of 15 nodes at
24 cycles each and the record start. So the pending line loads its cells in the gaps between the active line's
jobs, one step at a time. With the store read every other cycle (release 3.0) a pending step can end up to 5
cycles after the active line's next crossing, because the 10 frames are counted in whole focal points, so it can
start 721 cycles ahead of the crossing, and its records of 33-bit codewords wait for words. That delays the
active line's refill by at most 0.06 frames (``python3 -m model.refill``, the -z crossing).

Frames
~~~~~~

A running line drives one frame for each focal point, back to back. A frame is 80 cycles: 64 read cycles, in which
lane l reads word 64 s + t of its near and far buffers in read cycle t (element e = 4 t + l), and 16 refill cycles,
in which the lanes do not read. The weights of the frame are those of its focal point.

At the start of each frame the cell of the focal point must be in a loaded slot of the line. Otherwise the frame is
run without beats (``dly_valid`` stays low for it) and ``EVENTS.UNDERRUN`` is set. The line then goes on with its
next focal point.

Interpolation
-------------

Each lane turns the near word (c_n) and the far word (c_f) of one element and the frame's weights into one delay in
three levels, one level a pipeline stage, with the weights registered in each lane:

::

   lerp(a, b, w) = a + floor(((b - a) w + 128) / 256)

   x level:  n0 = lerp(c_n[0], c_n[1], wx)   n1 = lerp(c_n[2], c_n[3], wx)
             f0 = lerp(c_f[0], c_f[1], wx)   f1 = lerp(c_f[2], c_f[3], wx)
   y level:  n  = lerp(n0, n1, wy)           f  = lerp(f0, f1, wy)
   z level:  delay = lerp(n, f, wz)

Here b - a is a signed 17-bit difference, w is unsigned, and the division rounds towards minus infinity (an
arithmetic shift). The result always lies between a and b, so it fits in 16 bits unsigned.

Delay bus
---------

Read cycle t of a frame gives beat t: ``dly_index`` = 4 t and ``dly_delay[16 l + 15 : 16 l]`` = the delay of
element 4 t + l. Beats of a frame leave on 64 consecutive cycles, followed by 16 cycles with ``dly_valid`` low. With
frames back to back this repeats every 80 cycles.

The output stage takes a beat only when ``beat_valid`` is high and ``CTRL.MUTE`` is clear. This gated strobe drives
every load of the beat strobe in ``out_stage``: the delay registers, the strobe and index registers, and at
``LANES`` = 2 the register that holds the first read cycle of a beat. While ``MUTE`` is set, ``dly_valid`` stays low
and ``dly_index`` and ``dly_delay`` hold. ``MUTE`` reaches no other unit, so lines, frames, refill, ``EVENTS``,
``STATE``, the lane gate and the idle state run as with ``MUTE`` clear. ``MUTE`` is written only while the core is
idle, so it stays constant from the acceptance of a line to the last beat of its frames.

Clocking and reset
------------------

.. table:: Clocks

   ============  =======================  ==============  ======================================
   Clock         func                     shift           Use
   ============  =======================  ==============  ======================================
   ``clk_core``  8.333 ns (120 MHz)       50 ns           every unit but ``ahb_slave``; chains 0 to 6
   ``clk_fab``   25 ns (40 MHz)           50 ns           ``ahb_slave``; chain 7
   ============  =======================  ==============  ======================================

The two clocks are asynchronous. Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain (``core_reset_sync`` on ``clk_core``, ``reset_sync`` on ``clk_fab``). In ``shift``
(``test_mode`` high) the synchronizers are bypassed, so the reset pins act on the flip-flops directly, and the SRAM
enables are held low.

The registers that drive the store macros' pins (``host_sel``, ``host_men``, ``host_wen`` and ``host_ren`` in
``table_ctrl``, and each decoder's ``store_ren`` and ``store_addr``) have no asynchronous reset. They clear on
``store_rst_n``, a clocked copy of the core reset that ``core_reset_sync`` takes from its second stage, so that the
first stage feeds the second alone. It falls at the first rising edge of ``clk_core`` after ``rst_core_n`` falls
and rises one edge after the core reset, before any store access can start, so every input of a store bank changes only at a clock edge, whatever the instant of the reset. The store clock
keeps running in reset, and an input that moved between its edges could write a word at a wrong address.

Either reset can be asserted alone. The table gives the state that each one clears. What the ports show during and
after each reset is given in the Karst-DLY interface (Reset behaviour).

.. table:: State after a reset of one domain

   ===============================================  ==========================  ==========================
   State                                            ``rst_core_n``              ``rst_fab_n``
   ===============================================  ==========================  ==========================
   ``CTRL.LOAD_LOCK`` and ``CTRL.MUTE``             cleared                     kept
   ``CODE.K`` and ``EVENTS``                        cleared                     kept
   lines, jobs, slots, staging queues, column       cleared                     kept
   entries and the beat pipeline
   node store and corner buffers                    kept, but every slot        kept
                                                    counts as empty
   AHB slave and request level                      kept                        cleared, then the channel
                                                                                is flushed
   ``STORE_LOW``, request payload, core answer      not reset                   not reset
   ===============================================  ==========================  ==========================

Release 2.0 keeps this table: the proof of its RTL against that of 1.1 pairs every register by name and finds
each with the same next state in every cycle, with ``scan_en`` and ``test_mode`` low (``make equiv-release``), and
the four-state check finds no control output unknown after reset on its RTL and routed netlist
(``make check-fourstate``, release run).

Scan chains
~~~~~~~~~~~

The layout flow replaces the functional flip-flops with scan flip-flops and stitches eight chains in the order
of placement. A chain stays on one clock, because the approved list has no lockup latch, and ends on a flip-flop
that the reset clears, so that ``scan_out`` is known after reset. In release 1.0 the spare flip-flops are on no
chain.

.. table:: Scan chains

   ======  ============  ========================  ========================  ========================
   Chains  Clock         Flip-flops, release 1.0   Flip-flops, release 1.1   Flip-flops, release 2.0
   ======  ============  ========================  ========================  ========================
   0 to 6  ``clk_core``  10,249                    10,250                    10,250 (1,463 to 1,466)
   7       ``clk_fab``   160                       160                       160
   ======  ============  ========================  ========================  ========================

In release 1.1 the ``MUTE`` flip-flop, a spare cell without a scan input, is put on the chain that holds
``u_table_ctrl.load_lock`` through a spare multiplexer on ``scan_en``. That chain grows by one flip-flop and the
other chains keep their length. Release 2.0 stitches its chains again in the order of its own placement, with the
``MUTE`` flip-flop an ordinary scan flip-flop of the RTL and the spare flip-flops again on no chain. Every fine
clock gate takes ``scan_en`` as its test enable, so in ``shift`` every gated flip-flop is clocked. The length of
each chain is in the Karst-DLY integration notes.

Clock gating
~~~~~~~~~~~~

Four coarse gates (``clock_gate``, on ``sg13g2_slgcp_1``) sit near the ``clk_core`` root:

.. table:: Coarse clock gates

   ==============  ==========================================  ==================================================
   Gate            Clocks                                      Open while
   ==============  ==========================================  ==================================================
   ``u_cg_seq``    ``line_seq`` core, decoders, ``corner_wr``  a line is held, a job or write is in progress
   ``u_cg_lane``   lanes, ``out_stage``                        a line is held, or a beat is still in the pipeline
   ``u_cg_store``  node-store clocks                           a decoder or ``table_ctrl`` uses the store
   ``u_cg_buf``    corner-buffer clocks                        a buffer is read or written
   ==============  ==========================================  ==================================================

Each enable is registered on the ungated clock. The lane gate is open from the moment a line is held, so it is open
before the strobe, and it stays open until ``dly_valid`` has fallen after the last beat.

Beneath the coarse gates, fine gates clock groups of at most eight flip-flops. Every fine gate is a
``clock_gate`` wrapper on ``sg13g2_slgcp_1`` or is inferred by synthesis on the same cell, and every gate's test
enable is ``scan_en``. The rarely written register groups of the decoders and of ``corner_wr`` are gated in the
RTL. Each gate opens on the register's own write condition, so every register holds the same value in every
cycle as it would without the gate, and the register names are those of release 1.1.

.. table:: Fine gates in the RTL

   =====================  =================  ========================  ==================================  =====
   Group                  Module             Gate opens on             Flip-flops behind each gate         Gates
   =====================  =================  ========================  ==================================  =====
   column heads           ``resid_predict``  a rotate of the bank      8                                   512
   window rings           ``resid_window``   a push to the ring word   8                                   64
   staging-queue entries  ``write_queue``    a push to the entry       8 (data low, data high, address)    384
                                                                       and 2 (field)
   total                                                                                                   960
   =====================  =================  ========================  ==================================  =====

A decoder has 32 gates for each of its 8 head banks and 8 gates for each of its 4 ring words. Each of the 12
entries of the 8 staging queues has four gates. ``scan_en`` therefore reaches ``resid_dec``, ``resid_predict``,
``resid_window``, ``corner_wr`` and ``write_queue``.

Synthesis infers further fine gates on register enables and puts at most eight flip-flops behind each. It
infers 90 in release 2.0, on the same registers as in release 1.1, the held fields of the line descriptor among
them. The netlist holds 1,054 gates in all: 4 coarse, 960 from the RTL and 90 inferred.

In release 1.1 the three groups were enable flip-flops with hold multiplexers, clocked in every cycle of a line
behind the open ``u_cg_seq``, and the 123 inferred gates held about six flip-flops each. Synthesis keeps a
register's hold multiplexer where its enable reads registers behind a set or clear that is neither timed nor a
reset. The core reset reaches those registers through the test-mode multiplexer of ``reset_sync``
(``test_mode ? rst_in_n : stage2``). The reset input is under a maximum-delay exception and ``test_mode``
has no input delay, so synthesis saw the clear as neither timed nor a reset, and every enable of these groups
kept its multiplexer. The gates of the RTL do not depend on that inference.

The descriptor interface, idle detection, the synchronizers, ``table_ctrl``'s channel and the reset logic stay
ungated.

Clock tree
~~~~~~~~~~

Every register clock pin hangs on a fine gate or on a leaf buffer, so gated and ungated registers sit at the
same depth of the tree, and the tree step adds no delay buffer to an ungated branch. The tree step builds the
leaf level first and the tree above it afterwards:

* The ungated registers of ``clk_core``, on the port's own branch and behind each coarse gate, hang on leaf
  buffers (``sg13g2_buf_2``) of at most 8 clock pins within a span of 80 um (half perimeter).
* Each fine gate is copied beside its registers until no copy clocks more than 4 pins within 80 um. A copy has
  the gate's clock, enable and test enable. The gate comes in one size, and 8 clock pins on it read about 145 ps
  of slew at typical after routing.
* ``clk_fab`` has no gate of the RTL and keeps the tree builder's own leaves.
* The trees above the gates and leaf buffers are built in two steps: behind the coarse gates first, then from the
  clock ports. The port trees thus see the delay behind each coarse gate and balance the branches.
* One trunk buffer (``sg13g2_buf_8``) at the ``clk_core`` pin, ahead of every gate and branch, brings the mean
  arrival at the ``clk_core`` port registers to that of release 1.1. The leaf-level tree is faster than 1.1's, and
  without the trunk buffer the chip's clock budget would move and the SRAM clock advance would shrink.
* The SRAM clock feeds and hops are those of release 1.1 (see SRAM clock advance). Buffers are added ahead of
  the register tree of each SRAM branch, after the tap of its SRAM feed, until every SRAM of the branch has an
  advance of at least 0.75 ns in the tree step's own estimate. The branch of ``u_cg_buf`` takes two, which keep
  each corner-buffer advance inside its window at the fast corner.

The leaf level aims at about 125 ps of clock-pin slew at typical. After routing, the balance stage extracts the
routed wires as sign-off does and edits the routed layout in rounds, each routed and extracted again:

* it sizes up each clock buffer whose register clock pins read over 185 ps at slow (about 125 ps at typical);
  sign-off allows 150 ps;
* it replays a committed list of moves that bring the leaves of the port registers of each clock together at
  both corners: a new size for a leaf buffer or a clock buffer above it (none above an SRAM clock pin or a
  coarse gate), a leaf that takes another net of its own gated clock as its input, one new buffer that
  drives the two early gates of ``clk_fab`` from the net above their shared buffer, and a new place for a
  clock gate or a register, turned about its vertical axis if listed, which the legalizer fits to the rows.
  The search finds every kind but the last, which is written by hand from the routed wires. The moves add at most 150
  um2 of clock buffer area in the branches that run at idle (above every clock gate), and no delay buffer goes
  ahead of an ungated leaf. A search (``make balance-search``) writes the list for a routed layout, whose
  checksum the list carries;
* it routes the changed nets again on the routed layout and repairs hold if any path fell below 0.06 ns.

The list of release 2.0 holds 79 moves: 53 sizes, 23 new inputs, the one buffer, which adds 141.5 um2 at idle,
and two places: the copy of ``clockgate$_1`` turned in its place and the furthest of its registers one row nearer
(run record "Release 2.0 clock tree trials", Trials h and i).

.. table:: Clock tree of release 2.0 (tree step of commit 7bde91b, which later commits keep, on its own
   extraction; balance stage of commit 12b720d on sign-off's)

   ===============================================  ====================================
   Item                                             Value
   ===============================================  ====================================
   fine gates in the netlist                        1,050 (960 from the RTL, 90 inferred)
   gate copies                                      1,036
   gates in the layout, coarse gates included       2,090
   leaf buffers                                     697, for 2,446 register clock pins
   trunk buffers on ``clk_core``                    1
   advance buffers on the ``u_cg_buf`` branch       2
   clock buffers sized up after routing             0 (worst 164 ps at slow)
   balance moves after routing                      77: 53 sizes, 23 new inputs, 1 new buffer
   delay buffers ahead of ungated leaves            0
   clock-pin slew at typical, tree step             at most 112 ps (gates), 110 ps (leaf
                                                    buffers)
   ===============================================  ====================================

SRAM enables
~~~~~~~~~~~~

A macro acts only at a rising edge of its clock pin (``A_CLK``). With ``A_MEN`` high it writes when ``A_WEN`` is
high and reads when ``A_REN`` is high. An enable that is high without an access still costs energy at every edge:
the macros' typical Liberty charges ``A_REN`` or ``A_WEN`` with ``A_MEN`` low at 0.3 to 2 pJ an edge, against 50 to
155 pJ for a read or write and nothing with all three low. The idle figures rely on these enables, so at every
clock edge of a macro each enable may be high only in the cycles that the table allows. ``A_WEN`` and ``A_REN`` are
never high together, and ``A_MEN`` is never high without one of them.

.. table:: SRAM enables at a clock edge

   ====================  ================================  ====================  =====================
   Macro                 ``A_MEN``                         ``A_WEN``             ``A_REN``
   ====================  ================================  ====================  =====================
   store bank b          a record fetch of decoder b, or   a host write of a     any cycle
                         a host read or write of a word    store word
                         in bank b
   near or far buffer    a read for lane l, or a write     a write into the      a read for lane l
   of lane l             into the buffer                   buffer
   ====================  ================================  ====================  =====================

A store bank's ``A_REN`` may stay high between accesses. With ``A_MEN`` low it costs about 0.5% of a read at each
edge of the store clock, and that clock stops whenever no unit uses the store.

You can place these cycles from what the ports show:

* A lane reads its two buffers in the SRAM read stage of each read cycle of a running line. With the strobe sampled
  at edge 0, read cycle t of frame k reaches the buffers at edge 80 k + t + 3 (cycle 4 of the latency table), and
  the buffers are read at no other edge.
* Record fetches and corner writes serve decode jobs, which run only from the acceptance of a descriptor until the
  core is idle again (``STATE.IDLE``). A corner write never falls on a read edge.
* A host store access is carried out while its AHB transfer waits in the data phase. A request that the core took
  before a fabric reset may still be carried out until ``LINK.FLUSHING`` has fallen.
* A core reset does not recall the accesses already in the address stages of the pipeline (cycles 2 and 3 of the
  latency table), so a buffer can still be read or written at the first two edges after the reset is asserted.
  Every slot counts as empty after the reset, so these accesses change nothing that a line reads.
* A store access whose enables are on a bank's pins when the core reset is asserted is carried out at the next
  edge. So is one launched at an edge that falls within a flip-flop's setup time of the reset, where a decoder
  read may take a mixed address. A host write is always made at its own word, because its address is loaded one
  cycle before its enables. The word of a host write met by the reset can hold the new value although the
  request is refused after the reset. Apart from these accesses no macro is accessed while the core is in reset.

The enables are not seen at the ports, and the testbench, which sees only the ports, does not check this table.
The corner buffers are simulated instead with the project's own model of ``RM_IHPSG13_1P_256x64_c2_bm_bist``, which
keeps the PDK's memory behaviour and checks the part of the rule that a buffer can see by itself. At every rising
edge of ``A_CLK``, ``A_MEN`` must be high exactly when ``A_WEN`` or ``A_REN`` is high, and ``A_WEN`` and ``A_REN``
must not both be high. An edge that breaks this fails the run with an error, so this part of the rule is checked in
every cycle of every testbench run, mutant run and gate-level simulation that sign-off makes. The first edge after
power-up is not checked, because the registers that drive the enables have no reset. Whether a buffer read falls on
a read edge, and the enables of the store banks, are not checked.

Budgets
-------

Latency
~~~~~~~

.. table:: Strobe to first beat

   =====  ====================================
   Cycle  Stage
   =====  ====================================
   1      strobe register
   2      read address broadcast
   3      lane address register
   4      SRAM read
   5      capture register
   6      x level
   7      y level
   8      z level
   9      output register
   =====  ====================================

The bound is 12 cycles, so 3 are spare. The bench reports the worst case as ``FIGURE latency_cycles``, counted
from the clock edge that samples ``seq_tx_start`` high to the edge that samples ``dly_valid`` high. It counts only
lines that are not muted and whose first frame is loaded. A muted line does not raise ``dly_valid`` and an
underrun first frame drives no beat, so counting either would pair its strobe with a later beat. The bench also
reports the frame period in a sustained run as ``FIGURE focal_cycles``.

Frame and throughput
~~~~~~~~~~~~~~~~~~~~

A focal update takes 256 / 4 = 64 read cycles and 16 refill cycles, 80 cycles in all, so the block drives
256 delays every 80 cycles (3.8 Gdelay/s at 120 MHz, 2.9 Gdelay/s at the 90 MHz of release 2.0).

Refill
~~~~~~

A cell is 8 nodes of 256 values, 2,048 field writes. While a line runs, the write capacity is 8 buffers x 16 refill
cycles = 128 writes a frame, so a cell needs at least 16 frames. Outside a running line each decoder decodes at
most one symbol a cycle. The table compiler guarantees 32 frames between crossings, and the design must load the
next cell within 75% of that, 24 frames.

The reference model runs the decode schedule cycle by cycle at the deepest node, from the crossing (or from frame 1
for a line start) until the next cell is loaded, for every direction, with and without a pending line. It reads
the store every other cycle and takes every codeword 33 bits long. ``python3 -m model.refill --release 2.0`` gives
the figures of release 2.0, with a store read every cycle, which were the same with and without a pending line.

.. table:: Refill at the deepest node (frames of 80 cycles, ``python3 -m model.refill``)

   ========================  =====  ===================  ===========  ============================================
   Case                      Alone  With a pending line  Release 2.0  What sets it
   ========================  =====  ===================  ===========  ============================================
   line start, then +x       22.00  22.00                21.95        a 15-node walk in both decoders' step 0
   depth crossing, +z        17.85  17.86                17.02        four steps of 256 writes, no walk
   depth crossing, -z        18.91  18.98                18.85        one step back in each decoder
   lateral crossing, x or y  22.00  22.00                21.95        a 15-node walk, taken first by both decoders
   ========================  =====  ===================  ===========  ============================================

A job counts as loaded when the slot table sets its loaded flag, two registered cycles after the cycle that
follows its last write, and a frame finds its cell loaded only if the flag was set before the frame began. The
worst case is the line start: the third cell's job opens at the start of frame 1 and its flag is set 1,760 cycles
later, at the edge at which frame 23 begins, so a third cell entered at point 23 underruns and one entered at point
24 does not. Every case is within the 24-frame limit, the worst at 22.00 frames. At +z every decoded node waits one
cycle for its second word, and these few cycles move the last writes of the job from one frame's refill cycles
into the next, which costs 66 cycles against release 2.0. A pending line now moves the depth crossings by up to 5
cycles. Its step may start as late as 721 cycles before the crossing, because the 10-frame rule counts whole
focal points, and with 33-bit codewords its deepest step (a 15-node walk and a decoded node) can end up to 6 cycles after the crossing, which
delays the active line's first step by as much. Without the column order rule the lateral crossing takes 26.90
frames (``python3 -m model.refill --without column_order``, 26.00 in release 2.0), and without the step back the
-z crossing takes 33.90 (``--without step_back``, 32.92 in release 2.0).

Lead time
~~~~~~~~~

A line's first two cells are decoded between the acceptance of its descriptor and its strobe. From an idle core the
worst start (the deepest cell, with a lateral second cell) needs 3,385 cycles (28.2 us at 8.333 ns) with every
codeword 33 bits long (``python3 -m model.refill``). Release 2.0 needs 3,332 cycles (37.0 us at 11.111 ns). Tables
whose codewords are at most 31 bits long need no more cycles than in release 2.0. A strobe given earlier is
not an error: frames whose cell is not loaded yet are run without beats and set ``EVENTS.UNDERRUN``. A line accepted
while another line runs is loaded in the gaps of that line's jobs, so its lead time counts from the later of its
acceptance and the running line's last job. While a line runs its frames, corner writes are made only in its 16
refill cycles, 128 a frame, so the two cells need at least 32 frames of writes. In the same worst start, with its
line context's column entries empty, accepted while a line in one cell runs its frames with no job left, a line needs
3,935 cycles from its acceptance at ``LANES`` = 4 (32.8 us at 8.333 ns) and 6,015 cycles at ``LANES`` = 2 (50.1
us): the worst over acceptance in every cycle of the running line's first two frames and in one cycle a frame for
ten frames after (``python3 -m model.refill``).

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Each SRAM clock pin is fed from its coarse gate output through its own chain of buffers, ahead of the register
tree, so that the SRAM clock arrives before the clock of the registers that drive it. The advance a is the mean
clock arrival at those registers less the arrival at the SRAM clock pin. It must lie in a window whose edges
follow from the macro's views and the period T:

.. table:: Edges of the advance window

   ========================================  =================================================  ===========================
   Edge                                      Condition                                          Binds
   ========================================  =================================================  ===========================
   low: hold on ``A_ADDR``, ``A_DIN``,       a >= t_hold + u_hold - t_cq, with the register     yes, at both corners
   ``A_BM``                                  wired straight to the pin
   low: read through ``A_DOUT``              a >= 1.05 t_access + t_setup + u_setup - T         no (below zero)
   high: setup on ``A_MEN``, ``A_WEN``,      a <= T - u_setup - t_setup - t_cq - t_logic        at slow
   ``A_REN``
   high: hold after the read                 a <= t_access,min - t_hold - u_hold                at fast
   ========================================  =================================================  ===========================

At the slow corner the macros ask up to 1.05 ns of hold on ``A_DIN`` and ``A_BM`` and 0.85 to 0.90 ns on
``A_ADDR``, against about 0.30 ns of clock-to-output from a flip-flop after the early derate, so the low edge is
about 0.8 ns. At the fast corner the hold is about 0.41 ns and the clock-to-output 0.13 ns, so the low edge is about
0.33 ns. The read path leaves at least 1.2 ns of the period (store banks, 9.0 ns of access) and gives no low edge.
The high edge at slow is the setup of the enables, whose logic leaves about 5 ns at the corner buffers and 8 ns at
the store banks. At fast it is the earliest read data, 1.88 ns after the clock at a corner buffer and 3.33 ns at a
store bank.

Below the low edge the flow needs hold buffers on the data pins, which are counted against the 8% cap but add
delay to every write. The feed therefore aims at the lower part of the window. ``make check-clocks`` computes
both edges for each SRAM from the timing of the routed layout (the low edge from each launching register's own
clock-to-output, the high edge from the worst slack of the enables and of the read) and fails when an advance
lies outside its window.

.. table:: SRAM clock advance in ns after routing (``make check-clocks`` on sign-off's parasitics, release 1.0)

   ==================  ===========  ===================  ===========  ===================
   SRAMs               Slow         Slow window          Fast         Fast window
   ==================  ===========  ===================  ===========  ===================
   store banks         1.34-1.47    0.88-0.90 to 8.33    0.52-0.58    0.39 to 3.03
   lane tiles 0, 1     1.54-1.60    0.84-0.91 to 4.86    0.57-0.62    0.38-0.40 to 1.74
   lane tiles 2, 3     1.34-1.37    0.86-0.95 to 4.88    0.46-0.47    0.39-0.43 to 1.74
   ==================  ===========  ===================  ===========  ===================

A window column gives the range of the group's low edges and its lowest high edge. The least room to an edge is 0.05 ns, at
the fast corner in the far buffer of lane tile 3, and hold at the SRAM pins is met by 0.18 ns or more.

.. table:: SRAM clock advance in ns after routing (``make check-clocks`` on its own extraction, release 2.0)

   ==================  ===========  ===================  ===========  ===================
   SRAMs               Slow         Slow window          Fast         Fast window
   ==================  ===========  ===================  ===========  ===================
   store banks         1.27-1.39    0.87 to 8.10         0.52-0.58    0.37-0.38 to 3.03
   lane tiles 0, 1     1.56-1.59    0.87-0.90 to 4.79    0.64-0.65    0.37-0.39 to 1.72
   lane tiles 2, 3     1.32-1.40    0.93-0.97 to 4.84    0.51-0.55    0.40-0.42 to 1.73
   ==================  ===========  ===================  ===========  ===================

In release 2.0 (build of commit eb57bb0) the least room is 0.070 ns with the parasitics of its sign-off run,
again at the fast corner in lane tile 3, and hold at the SRAM pins is met by 0.169 ns or more; the layout of
commit 7bde91b read 0.097 ns with the project check's own extraction and 0.070 ns with sign-off's.

The chain has one buffer for each 1.6 mm of distance from the gate. With one every 0.8 mm the buffer stages, not
the wires, made most of the feed's delay, and the far buffer of the top lane tile was 0.83 ns ahead at slow and
0.31 ns at fast, below its low edges of 0.90 and 0.38 ns.

Store read path
~~~~~~~~~~~~~~~

The 2048-word store macro needs 9.05 ns from clock to data out at the worst-case corner, 9.50 ns with the 5% derate,
which is more than the 8.333 ns period. Each store bank is therefore accessed at most every other cycle, and its
word is taken two cycles after the access edge. ``A_DOUT`` goes without a capture register into the registers that
use the word: the window words of the bank's decoder, its record address, and the host's answer in
``table_ctrl``. Each of these loads only in the cycle two cycles after a read edge, and the next access edge of
the bank comes no earlier than that cycle's end, so the functional constraints make every path through ``A_DOUT``
a multicycle path of 2 for setup and 1 for hold. In release 2.0, at 11.111 ns, a capture register beside the pins
took the word one cycle after its edge. The corner-buffer read (5.2 ns access) goes straight into a capture
register in every release.

The store banks are simulated with the project's own model of ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, which keeps
the PDK's memory behaviour and fails the run with an error at any access edge (``A_CLK`` rising with ``A_MEN``
high) that comes less than 1.5 core periods after the bank's previous access edge. Because the store clock is
gated, the model measures time rather than edges, against the core period that it reads from ``+period_ns``, and a
run without that plusarg stops. You can see it fail with ``make check-sram-model``, whose fault
``store_back_to_back`` drives two store accesses in consecutive cycles.

The same model gives the inverted word from each read edge until 1.5 periods after it, so a register that takes
the word one cycle after the edge, which the multicycle path would not time, takes a wrong word and fails the
run, while the registers that take it two cycles after the edge get the word. This is the testbench's check of
the multicycle path. With the RTL changed so that the decoders take the word one cycle early, every bench run but
``mute_reset`` passes on the PDK's plain model and all 12 fail on this one, and ``make check-sram-model`` refuses
a read taken one cycle early (fault ``store_early_read``).

Both models, the store's and the corner buffers', also fail the run when an input (``A_MEN``, ``A_WEN``, ``A_REN``,
``A_ADDR``, ``A_DIN`` or ``A_BM``) has changed less than one core period before a rising edge of ``A_CLK``. Every
input must change in the time step of a core edge, because an input that moves inside a cycle, for example on an
asynchronous reset, lies in the setup window of the next edge and can make the macro write at a wrong address. A
change in the edge's own time step is launched by that edge and is legal, as is a change at a core edge while the
gated clock is stopped. The corner buffer model reads ``+period_ns`` for this check as well, and a run without it
fails. ``make check-sram-model`` refuses a store write whose enables and address are cleared 0.6 periods into its
cycle (fault ``store_mid_cycle``) and a buffer address moved 0.9 periods into its cycle (``buffer_mid_cycle``).

``make check-reset-store`` runs a testbench of its own on the RTL with these models at 8.333 ns and 25 ns. After a
table load it asserts ``rst_core_n`` at 0.6 of the ``STORE_ACCESS`` cycle of a host store write in bank 0 and at 0.9
of one in bank 1, and at 0.6 and 0.9 of a cycle with decoder reads on the store pins. After each reset it compares
every word of both banks with what was written. The word of the write met by the reset may hold its old or its new
value, and the write itself must be answered ERROR. A descriptor offered from the reset on must be taken only once
the core has left reset, and its line must then give all its beats. Its bad input (``check-reset-store-selftest``)
changes the word beside the written one during the reset, which the comparison must refuse.

Sizing parameter
----------------

``LANES`` is 4 in the built design. It must divide 256 and the four-delay beat, so 2 and 4 are legal. Any other
value stops elaboration with a message. At ``LANES`` = 2 the buffers and their contents are the same as at 4. The frame has 128 read cycles, and in read
cycle t lane l reads element e = 2 t + l, which lies in buffer e mod 4 at word 64 s + t / 2, so each lane reads its
two buffers on alternate cycles. The output stage joins two read cycles into one beat.

Floorplan
---------

The floorplan follows the data flow from west to east: a strip for the AHB slave, ``table_ctrl``, the
synchronizers and the descriptor registers; the store column (bank 0 at the bottom, flipped so that its pins face
up, bank 1 above it with its pins facing down, and the decoders in the channel between them); a centre column for
``line_seq``, the decoder back ends and ``corner_wr``; the buffer column of four lane tiles, each a near buffer at
the bottom, a channel of capture registers and write drivers, and a far buffer above; and a lane strip with each
``interp_lane`` beside its tile and ``out_stage`` by the delay-bus pins on the east edge.

Area and outline
~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze from the synthesis of the frozen RTL (flat, slow corner, approved cells, with
inferred clock gates):

.. table:: Area at RTL freeze

   ===================================  ================================================
   Item                                 Value
   ===================================  ================================================
   cells                                54,671
   registers                            10,409
   standard-cell area                   1,012,533 um2
   growth from scan flip-flops          151,089 um2
   macros (2 x 491,634 + 8 x 93,181)    1,728,712 um2
   sum                                  2,892,334 um2
   core at 54% utilization              5.356 mm2
   core (frozen)                        2,738.40 x 1,958.04 um, 5.362 mm2, aspect 1.40
   ===================================  ================================================

The cell count is above the plan's estimate of 32,000. Most of the difference is register storage that the
function needs: each decoder holds 2,048 bits of column heads (four entries of two depths of 16 heads), and the
eight staging queues of ``corner_wr`` hold 2,496 bits. ``LANES`` stays at 4, because the 80-cycle focal update
needs it, and the plan accepts 2 to 4. The figures of the columns (west strip 140 um, store column 784 um,
centre column 515 um, buffer column 784 um, lane strip 515 um) are derived in the floorplan script from this
outline.

Release 2.0 keeps this outline exactly, with the same abstract, and has less cell area. Its synthesis, in the
build of commit 7bde91b, gives the figures below beside those of the RTL freeze, which releases 1.0 and 1.1
share. Most of the difference is the hold multiplexers of the gated register groups (see Clock gating).

.. table:: Synthesis of release 2.0 beside the RTL freeze

   =======================================  ===============  ===============
   Item                                     RTL freeze       Release 2.0
   =======================================  ===============  ===============
   cells                                    54,671           46,932
   registers                                10,409           10,410 (``MUTE``
                                                             included)
   clock gates (``sg13g2_slgcp_1``)         127              1,054
   2-to-1 multiplexers (``sg13g2_mux2_1``)  10,264           3,023
   area reported by synthesis with macros   2,741,245 um2    2,621,474 um2
   standard-cell area                       1,012,533 um2    892,763 um2
   =======================================  ===============  ===============

The specification's 54% starting utilization sets the outline once, at RTL freeze, from the frozen netlist. It
gave 53.9% in the floorplan of release 1.0, and the outline has been fixed since then. The die is the die of the
abstract (2,758.56 x 1,980.72 um), and the core is centred in it. A revision that drops into the chip in place
of an earlier release keeps this outline with its pins and abstract, so its own starting utilization follows
from its cell area and is reported beside the 53.9% of the freeze. It may be at most 55%. A revision that needs
more no longer fits the frozen plan and needs a new outline, and so a new freeze and a new abstract for the
chip. The block is not padded to raise the figure.

Release 2.0 gives 51.7% at the floorplan and 54.7% routed. ``make check-util`` holds the floorplan to the
frozen outline to the database unit (the die against the ``SIZE`` of the release 1.1 abstract, the core against
the table above) and to at most 55%, and reports the routed figure. It fails on a floorplan one site wider or
one row taller than the frozen outline, and on the frozen outline with cells added past 55%
(``make check-selftest``).

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a later fix can be made in the metal layers alone. A spare group holds
one cell of each of these kinds, all from the approved list: a flip-flop with reset (``sg13g2_dfrbpq_1``), a
two-input NAND and NOR, an inverter, a 2-to-1 multiplexer, a buffer and a three-input AND-OR-invert
(``sg13g2_a21oi_1``). Its 15 inputs are tied low through two tie cells, because the kit allows a fanout of 8, and
its outputs are left open. A group covers 117.9 um2.

Each logic region gets one group for every 20,000 um2 of the cells placed in it, about a thousand cells, so that a
fix finds a group within one or two hundred micrometres. The groups of a region lie on a grid whose pitch shares
the region's area among them. The regions are the west strip, the channel between the store banks, the centre
column, the channel of each lane tile and the lane strip. The flow step that adds them (flow/spares.tcl) finds the
regions from the placed macros, after global placement and before legalization. Every spare instance is named
with the prefix ``spare_``, followed by its region, its group number and its kind (for example
``spare_centre_12_nand2``). They are counted in the utilization.

.. table:: Spare groups (``make place``, flow/spares.tcl report, release 1.0)

   ==================  ==================  ======  ==========
   Region              Logic placed (um2)  Groups  Pitch (um)
   ==================  ==================  ======  ==========
   west strip          85,077              4       262
   store channel       66,530              3       261
   centre column       513,404             26      197
   lane strip          256,246             13      278
   tile 0 to 3         19,015 to 21,524    1 each  319
   channels
   total                                   50
   ==================  ==================  ======  ==========

The 50 groups cover 5,897 um2, 0.46% of the routed cell area of 1,273,565 um2. In release 2.0 (build of
commit 7bde91b) the centre column holds less logic (504,663 um2) and gets 25 groups, so the block has 49 groups of
5,779 um2, 0.52% of the placed cell area of 1,110,144 um2.

RTL freeze
~~~~~~~~~~

The RTL was frozen at the commit "Take an unheld column first and step back one node instead of walking", the last
that changed rtl/ before release 1.0. A later RTL change needs a reason from a report, a review or a failing test.
The clock gates of release 2.0 have theirs in the run record "Release 1.1 power by unit, clock gate and
clock-tree level".

Release 1.1
-----------

Release 1.1 is the first metal revision of release 1.0. It adds ``CTRL.MUTE`` (see Delay bus, and the Karst-DLY
interface, CTRL register) and makes it in the metal layers alone, from the spare cells of 1.0. No cell is added,
removed, moved or resized, and the fillers stay. With ``MUTE`` clear the block behaves as release 1.0 at both
``LANES`` values.

Sources
~~~~~~~

The RTL, testbench, reference model and flow of release 1.0 were kept as they were, so that make still built the
1.0 database from the checkout. The change was kept in eco/ as patches and a patch script:

* the RTL patch, in which ``table_ctrl`` holds the bit and reads it back, and ``karst_dly`` passes it to
  ``out_stage``, which gates its beat strobe
* the testbench and model patches, which added the ``MUTE`` cases
* the patch script, which found the nets and pins by query and rewired spare cells only

Make applied the patches to copies under the build folder and left rtl/, tb/ and model/ untouched. The metal
change started from the routed database of 1.0, which the ECO build checked against the checksum recorded for
release 1.0.

For release 2.0 the patches were folded into rtl/, tb/ and model/, so the sources of 2.0 started equal to those
of 1.1. The ECO configuration and the patches of 1.1 then left the checkout. Release 1.0 is rebuilt from its
release commit d1039f6 and release 1.1 from its release commit 98e6a6c. The ECO stage of the flow (flow/eco.tcl,
``make eco``) and the spare cells stay, so that a metal revision of 2.0 can be made the same way.

Cells and nets
~~~~~~~~~~~~~~

.. table:: Spare cells used by release 1.1

   ========================================  ==================================  ================================
   Function                                  Cells                               Spare group
   ========================================  ==================================  ================================
   ``MUTE`` register, cleared by the core    flip-flop (``sg13g2_dfrbpq_1``)     store channel 0
   reset
   hold on the ``CTRL`` write enable, with   2-to-1 multiplexer                  store channel 1
   write-data bit 1 as the new value
   scan path on ``scan_en``, from the        2-to-1 multiplexer                  store channel 0
   chain of ``u_table_ctrl.load_lock``
   read-back of ``MUTE`` into read-data      NAND2, NOR2, AND-OR-invert          store channel 0, and the
   bit 1 while ``CTRL`` is selected          (``sg13g2_a21oi_1``) and inverter   inverter from store channel 1
   beat gate, ``beat_valid`` and not         inverter and NOR2                   lane strip 6, beside
   ``MUTE``                                                                      ``out_stage``
   repeaters on the ``MUTE`` net             three buffers                       store channel 1, centre 13,
                                                                                 tile 1 channel
   ========================================  ==================================  ================================

The floorplan gives ``table_ctrl`` to the west strip, but in the 1.0 layout its registers were placed in the store
channel between the two banks, and the nearest west-strip group lies about 560 um from ``u_table_ctrl.load_lock``.
The flip-flop, both multiplexers and the read-back cells therefore come from the two store-channel groups beside it,
about 120 and 160 um away, so that their new nets stay short. A spare whose pins lie under another net's wire is
passed over, because the router would move that wire to reach them. This is why the read-back inverter comes from
the second group.

The read-back uses the answer register's own load multiplexer, which loads in ``DECIDE`` and ``STORE_CAPTURE``.
Those two steps differ in ``step[2]``, so the patch adds ``MUTE`` to the loaded value only while the decoded
``CTRL`` select is high and ``step[2]`` is low. A store read therefore never sees ``MUTE``.

Only the ``MUTE`` net crosses the block, about 2.6 to 3 mm from the store channel to ``out_stage`` by the east pins.
One spare buffer in the store channel, one in the centre column and one in a lane tile channel repeat it, each the
buffer of its region nearest the gate. No hop exceeds 1 mm, which loads a small buffer with under 0.2 pF and gives
about 1.1 ns of transition at the slow corner against the kit's 2.5 ns. The path from the ``MUTE`` flip-flop to
``out_stage`` is an ordinary single-cycle path on ``clk_core`` and has no timing exception.

The flip-flop's clock pin joins the nearest leaf of the ungated ``clk_core`` tree that has room under the kit's
fanout limit of 8, which runs whenever ``CTRL`` is written. Its reset pin joins the nearest branch of
``load_lock``'s reset tree with room. The rest of the clock tree of 1.0 is kept. Only the nets whose pins change
are routed again, on Metal1 to Metal5, and the other nets keep their wires. For 1.1 the ECO stage of the flow
loaded the routed database of 1.0, ran the patch script, routed the changed nets, extracted the layout, reported
timing before and after, and would have failed if a cell had changed or a net other than the changed ones had new
wires.

Sign-off
~~~~~~~~

Release 1.1 had a separate sign-off configuration (signoff/karst_dly_eco.toml), which included the same locked
limits. Its frozen table started from the routed DEF of 1.0 and held the ECO layout to the base layers,
placement, pins, pin order, outline and clock tree of 1.0, apart from the spare cells. Equivalence was proved
between the routed netlist and the synthesized patched RTL, the patched testbench ran on the patched RTL and on
the routed netlist, and the project checks ran as in 1.0. ``make signoff`` at the release commit of 1.1 runs the
sign-off of 1.0 and then that of 1.1. The hand-off views of 1.1 were built from the ECO layout, and its abstract
equals that of 1.0.

Release 2.0
-----------

Release 2.0 is the first all-layer revision of release 1.1. It keeps the function, the ports, the pin positions,
the outline and the mean clock arrival of 1.1, so that it drops into the chip in place of 1.1, and it draws less
standard-cell power at full load. In 1.1 the column heads, the staging-queue entries and the window rings, 7,200
flip-flops that load in about 1% of cycles, drew 31.3 mW of clock-pin and leaf-tree power out of 57.0 mW (run
record "Release 1.1 power by unit, clock gate and clock-tree level"). Release 2.0 gates them on their own write
conditions.

Targets
~~~~~~~

Every target of release 1.1 still holds. These are added or tightened:

.. list-table:: Targets of release 2.0
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Release 1.1
     - Release 2.0
   * - standard-cell power, full-load window, typical, routed with extracted wires
     - 57.0 mW
     - at most 45.6 mW (80% of 1.1's)
   * - standard-cell power, idle window
     - 1.74 mW
     - at most 1.83 mW (1.1's plus 5%), and at most 15% of full load
   * - sign-off power over the workload (``power_mw``)
     - 52.8 mW
     - recorded
   * - function
     - the 1.1 testbench
     - the locked testbench passes on the RTL and on the routed netlist, with ``focal_cycles`` 80 and
       ``latency_cycles`` 9
   * - abstract
     - 1.1's
     - equal to 1.1's
   * - mean clock arrival at the port registers, each clock, slow and fast
     - 1.1's (see Results)
     - equal to 1.1's within 0.1 ns plus 5% of 1.1's mean, with a spread no wider
   * - hold at fast
     - +0.045 ns
     - at least +0.045 ns
   * - hold buffers
     - 1.45% of cell area
     - at most 3% of cell area
   * - outline
     - frozen at RTL freeze, 53.9% starting utilization
     - the frozen outline, starting utilization at most 55% (see Area and outline)

The testbench of 1.1 (that of 1.0 with the ``MUTE`` change) and its case files were locked before the work
started, and the function is held to them.

Sources
~~~~~~~

The sources of 2.0 started equal to those of 1.1 (see Release 1.1, Sources). These changes followed:

.. list-table:: Changes of release 2.0
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - 43ff1aa
     - 960 fine gates in the RTL on the column heads, window rings and staging-queue entries, and ``scan_en`` to
       the modules that hold them (see Clock gating). ``LANES`` = 2 still elaborates, and 3 is still refused.
   * - a217189
     - Synthesis puts at most eight flip-flops behind an inferred gate, so that each sits in the place of a leaf
       buffer like the gates of the RTL.
   * - bcaf7c8
     - The clock tree with gates and leaf buffers at the leaves (see Clock tree). The floorplan takes every
       signal pin from the abstract of 1.1.
   * - 377f5df
     - The balance stage after routing: clock slew repair and delay buffers ahead of early port register leaves,
       on the extraction of the routed wires (see Clock tree).
   * - df68f27
     - The timing models of the balanced layout in views/.
   * - 7bde91b
     - The proof of the 2.0 RTL against the 1.1 RTL (``make equiv-release``); no change to the design.
   * - 12b720d
     - The balance stage extracts as sign-off does and replays a list of moves that a search found, bounded in
       the clock buffer area that runs at idle; the delay buffers of 377f5df are gone (see Clock tree).
   * - 0fcffbb
     - The timing models and the routed DEF's checksum of that layout.
   * - 7aa4cf7
     - A last round of the balance list: ``clkleaf_15`` one size up, which closes the ``clk_core`` spread at fast.
   * - 399abc1
     - The timing models and the routed DEF's checksum of that layout.
   * - 41fbaca
     - A place move in the balance stage, and a last round of the balance list: the copy of ``clockgate$_1``
       turned in its place and one of its registers one row nearer, which closes the ``clk_fab`` spread at slow.
   * - eb57bb0
     - The timing models and the routed DEF's checksum of that layout.
   * - a64312e
     - The utilization check of a drop-in revision: the frozen outline and at most 55% (see Area and outline).
       Nothing that builds the layout changed.

The release is the build of commit eb57bb0, signed off by the release run of commit a64312e. The abstract of 1.1 is kept in views/1.1/, and views/ holds the
abstract and timing models of 2.0. The layouts of commit 399abc1, without the last round of the balance list,
and of commit a7c05cd, with the delay buffers of 377f5df, were releases before it and are kept as builds of those
commits.

Clock tree of 2.0
~~~~~~~~~~~~~~~~~

The tree of 2.0 differs from that of 1.1 at the leaves and above them, and is described in Clock tree. The gates
sit beside their registers in the place of leaf buffers, so a gate is clocked late in the tree and its enable
has nearly the whole period. The SRAM clock feeds and their hops are those of 1.1. The trials that led to this
tree are recorded in the run record "Release 2.0 clock tree trials".

Results
~~~~~~~

The layout is the build of commit eb57bb0, whose final DEF is the one recorded in eco/release.sha256. Every
figure is from the release run of commit a64312e on a clean checkout (run record "Release 2.0"), which built that
layout, ran the sign-off command with --release, the record compared within its tolerance, and then each
project check, all passing. The release run of eb57bb0 gave the same figures.

.. list-table:: Results of release 2.0
   :header-rows: 1
   :widths: 26 30 24 20

   * - Figure
     - Release 2.0
     - Release 1.1
     - Run
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS
     - release run with --release
   * - setup, func
     - +1.089 ns at slow, +4.387 ns at fast
     - +2.163 ns, +4.404 ns
     - release run
   * - setup, shift
     - +21.184 ns at slow
     - +20.721 ns
     - release run, the report's setup figure of shift mode at slow (the +22.592 ns given here before was the
       worst input-port slack in shift mode)
   * - hold, func and shift
     - +0.299 ns at slow, +0.077 ns at fast
     - +0.288 ns, +0.045 ns
     - release run
   * - setup and hold, flow
     - +1.089 ns and +0.277 ns at slow, +4.423 ns and +0.075 ns at fast
     - -
     - balance stage, on sign-off's extraction
   * - router violations
     - 0, and 0 after the balance stage's edits
     - -
     - flow
   * - DRC main rules, LVS
     - 0 markers, clean (the extra rules in a separate run)
     - 0 markers, clean
     - release run
   * - static IR drop
     - 0.073% on ``VDD`` (0.88 mV), 0.057% on ``VSS``
     - 0.066%, 0.061%
     - release run
   * - function
     - the locked testbench passes on the RTL and on the routed netlist, ``focal_cycles`` 80, ``latency_cycles``
       9
     - the same
     - release run
   * - coverage, mutants
     - 99.6% of lines, 99.0% of branches, 28 of 30 mutants and 20 of 20 control mutants (survivors 15 and 32)
     - 99.6%, 99.0%, 29 of 30 and 20 of 20
     - release run
   * - RTL against the RTL of 1.1
     - equal, 33,519 of 33,519 compare points, every register matched by name
     - -
     - ``make equiv-release``
   * - hold buffers
     - 2.25% of cell area (3,574 buffers, 27,027 um2)
     - 1.45%
     - ``make check-holdbuf``
   * - flip-flops behind clock gates
     - 97.2% (10,118 of 10,410, the 49 spare flip-flops left out)
     - 97.2%
     - ``make check-gating``
   * - approved list
     - 0 instances outside, in the netlist and in the layout with its clock tree
     - 0
     - ``make check-cells``
   * - standard-cell power at typical: full load, idle, ratio
     - 32.681 mW, 1.826 mW, 5.6%
     - 57.020 mW, 1.740 mW, 3.1%
     - ``make check-idle-power``
   * - sign-off power (``power_mw``)
     - 29.738 mW
     - 52.8 mW
     - release run
   * - ``clk_core`` mean arrival at the port registers
     - 2.126 ns at slow, 0.903 ns at fast
     - 2.127 ns, 0.889 ns
     - ``make check-clocks``, sign-off's parasitics
   * - ``clk_fab`` mean arrival at the port registers
     - 0.783 ns at slow, 0.348 ns at fast
     - 0.665 ns, 0.291 ns
     - ``make check-clocks``, sign-off's parasitics
   * - ``clk_core`` spread at the port registers
     - 0.102 ns at slow, 0.040 ns at fast
     - 0.128 ns, 0.044 ns
     - ``make check-clocks``, sign-off's parasitics
   * - ``clk_fab`` spread at the port registers
     - 0.022 ns at slow, 0.010 ns at fast
     - 0.024 ns, 0.014 ns
     - ``make check-clocks``, sign-off's parasitics
   * - gated against ungated registers on each branch
     - within 0.050 ns at slow and 0.013 ns at fast (bounds 0.108 and 0.045 ns)
     - -
     - ``make check-clocks``, sign-off's parasitics
   * - SRAM clock advance
     - least advance 0.495 ns, least room 0.070 ns, hold at the SRAM pins 0.169 ns or more
     - least room 0.05 ns, hold 0.18 ns or more
     - ``make check-clocks``, sign-off's parasitics
   * - clock-pin slew at typical
     - 106.9 ps, 0 of 10,410 pins over 150 ps
     - -
     - release run
   * - abstract
     - equal to 1.1's in every pin and shape, antenna figures aside
     - equal to 1.0's
     - ``make check-abstract``
   * - utilization at the floorplan
     - 51.7% in the frozen outline (at most 55%); 54.7% routed
     - 53.9%, 56.0%
     - ``make check-util``
   * - scan chains
     - 8, each shifts: 1,465, 1,463, 1,464, 1,465, 1,464, 1,463 and 1,466 on ``clk_core``, 160 on ``clk_fab``
     - 8, chain 3 of 1,464
     - ``make check-scan``
   * - reset: no control output unknown after reset
     - 0 on the RTL and on the routed netlist
     - 0
     - ``make check-fourstate``
   * - routed netlist against the RTL
     - proved in two jobs, the second register by register with gate copies allowed
     - proved
     - ``make equiv``, sign-off equiv
   * - hand-off views
     - slow and fast models within tolerance of sign-off
     - the same
     - ``make check-views``

The arrivals and spreads of both releases in this table are from ``make check-clocks`` on each release's layout
with the parasitics of its sign-off run; the tolerance of the mean is 0.206 ns on ``clk_core`` and 0.133 ns on
``clk_fab`` at slow, 0.144 and 0.115 ns at fast. The layout of commit a7c05cd, released earlier, read
``clk_core`` 2.154 and 0.894 ns mean, 0.131 and 0.063 ns spread, and ``clk_fab`` 0.775 and 0.344 ns mean, 0.051
and 0.026 ns spread, at slow and fast, and that of commit 399abc1 the same as this one but for a ``clk_fab``
spread of 0.026 ns at slow (run record "Release 2.0"). The other figures of 1.1 are from its release
run and its power measurement.

Open
~~~~

No target of release 2.0 is missed. ``make signoff`` passes on a clean checkout of commit a64312e, which builds
the layout of eb57bb0 and holds its floorplan to the frozen outline (run record "Release 2.0").

The spread of the clock arrival at the port registers was met at the seventh attempt (run record "Release 2.0
clock tree trials", Trial i). The mean arrival of each clock is within its tolerance, so the chip's clock tree
keeps its insertion (Karst-DLY integration notes, Clocks).

Release 3.0
-----------

Release 3.0 is the 120 MHz speed grade of release 2.0 for the probe's 40 MSPS variant, whose core clock is three
times the receive sample rate. It keeps the function, the ports, the pin positions, the outline and the abstract
of 2.0, so that it drops into the same chip floorplan. Release 2.0 stays the 90 MHz release and is rebuilt from
commit a64312e. Only the functional core clock changes. The fabric clock (25 ns), the scan shift (50 ns) and
every port budget keep their values in nanoseconds, because the paths outside the block (the scan sequencer's
register, the micro-beamformers' inputs and the wires across the die) do not get faster with the core clock.

Targets
~~~~~~~

Every target of the requirements still holds. These are the figures of release 3.0 that differ from 2.0:

.. list-table:: Targets of release 3.0
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Release 2.0
     - Release 3.0
   * - core clock, functional mode
     - 11.111 ns, 0.334 ns setup uncertainty
     - 8.333 ns, 0.25 ns setup and 0.05 ns hold uncertainty, setup and hold met at slow and fast
   * - function
     - the locked testbench
     - the locked testbench on the RTL and the routed netlist, ``focal_cycles`` 80, ``latency_cycles`` at most
       12
   * - standard-cell power, full-load window, typical, routed, at 120 MHz
     - at most 45.6 mW (at 90 MHz)
     - at most 57.0 mW, the figure of 1.1 that the chip's power plan carries
   * - standard-cell power, idle window
     - at most 1.83 mW and 15% of full load
     - at most 15% of full load
   * - hold buffers
     - at most 3% of cell area
     - under 8% of cell area
   * - clock arrival at the port registers
     - 1.1's mean within 0.1 ns plus 5%, spread no wider
     - reported, not a target
   * - outline, abstract
     - frozen outline, abstract equal to 1.1's
     - frozen outline at most 55% full at the floorplan, abstract equal to 2.0's (which is 1.1's)
   * - SRAM clock advance
     - inside its window, room at least 0.05 ns
     - inside its window at 8.333 ns at both corners, room reported
   * - cells
     - -
     - at most 64,000

Budgets at 8.333 ns
~~~~~~~~~~~~~~~~~~~

The setup uncertainty is 3% of the period, 0.25 ns, and the hold uncertainty stays 0.05 ns. A register-to-register
path at slow therefore has 8.083 ns less the capture register's setup, against 10.777 ns in 2.0, 2.694 ns less.

The descriptor inputs keep their 5.0 ns outside the block, so 3.333 ns of the period is left inside it from the
mean clock arrival, against 6.111 ns in 2.0. The delay bus keeps 5.6 ns outside, which leaves 2.733 ns from the
clock to the output pins, against 5.511 ns. The AHB ports stay on the 25 ns fabric clock with their 10.0 and
11.0 ns, and the crossings between the clocks are bounded by one core period, 8.333 ns.

The store macro needs 9.05 ns from clock to data out at the worst-case corner, 9.50 ns with the derate, more
than one period, so each store bank is accessed at most every other cycle (Store read path). The read path then
has two periods, 16.666 ns less the uncertainty and the setup of the register that takes the word, and it no
longer gives a low edge to the store advance. A decoder receives at most one 64-bit word every other cycle, 32
bits a cycle on average, against a longest codeword of 33 bits. The record start stays at 8 cycles, because the
index read and the record's first read were already three cycles apart, and the refill budget and the lead time
with two-cycle reads are in Refill and Lead time: the worst case is 22.00 frames against the limit of 24, and the
least lead time 3,385 cycles.

The latency stays at 9 cycles, 75 ns at 8.333 ns, because no stage is added. The throughput stays at 80 cycles a
focal update, 3.8 Gdelay/s.

Store read every other cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the only change of the RTL. A decoder issues no store read in the cycle after a read, so the record
words of a bank are read at most every other cycle, and the host's accesses were already at least three cycles
apart. The capture registers beside the store pins are removed, and the window words, the record address and the
host's answer take the word from ``A_DOUT`` two cycles after its access edge, in the same cycle in which release
2.0 took it from the capture register. So every register of release 2.0 other than the 130 removed ones (128
capture flip-flops and the two bank select delays of the host read) takes the same value in the same cycle,
except where a record word that 2.0 read in the cycle after another word is now read one cycle later, and a symbol
that needed it waits for it. The reference model carries this rule (``python3 -m model.refill``), and the store
model of the simulation fails a run on any access edge within two cycles of the last (Store read path), which
every bench run exercises.

The other path classes of the plan (the interpolation levels, the symbol loop, the walk, the decoder prediction
and the descriptor input) were measured after synthesis at 8.333 ns and kept their 2.0 RTL, because each meets
timing after routing with at least +0.698 ns (run record "Release 3.0 timing at 8.333 ns"). So the outcomes of
the interface document where a descriptor meets a host access are those of 2.0 exactly.

Clock tree and balance of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gates stay where 2.0 put them, and the tree is built in the same way. The store gate now clocks only
the two store banks, whose clock pins hang on their advance buffers, so it gets no tree of its own. The arrival at
the port registers is not held to 1.1's in 3.0, so the balance stage after routing narrows the spreads alone. Its
list is the search's own, for the routed layout of 3.0: five rounds of 70 buffer sizes and 20 leaf inputs, which
used 147 of the 150 um2 of clock buffer area allowed in the branches that run at idle. No round was written by
hand.

Every SRAM advance window is recomputed at 8.333 ns by ``make check-clocks`` from the timing of the routed
layout. The enables of the lane tiles leave their high edge at slow at 4.73 to 4.88 ns rather than the 2.1 ns that
the plan feared, because the enable logic synthesized for 8.333 ns is faster than 2.0's.

.. table:: SRAM clock advance in ns after routing (``make check-clocks`` on sign-off's parasitics, release 3.0)

   ==================  ===========  ===================  ===========  ===================
   SRAMs               Slow         Slow window          Fast         Fast window
   ==================  ===========  ===================  ===========  ===================
   store banks         1.52-1.65    0.92-0.93 to 5.51    0.61-0.67    0.39-0.40 to 3.12
   lane tiles 0, 1     1.70-1.73    0.85-0.95 to 4.77    0.66-0.67    0.38-0.41 to 1.69
   lane tiles 2, 3     1.56-1.61    0.90-0.96 to 4.73    0.58-0.60    0.39-0.42 to 1.70
   ==================  ===========  ===================  ===========  ===================

The least room is 0.156 ns, at the fast corner in the far buffer of lane tile 3, and hold at the SRAM pins is met
by 0.245 ns or more. The store advance is 1.52 to 1.65 ns at slow against 1.27 to 1.39 ns in 2.0, because the
register tree as a whole arrives later (2.358 ns at the port registers against 2.126 ns). No register branch was
moved later against another to gain it.

Results of 3.0
~~~~~~~~~~~~~~

The layout is the build of commit 5cc3c36, whose final DEF is the one recorded in eco/release.sha256. The figures
are from the whole sign-off run with --record on that layout and the project checks of the same ``make signoff``
run (run record "Release 3.0"). The release runs of 5cc3c36 and of 62f5b77 on clean checkouts repeat them, but
for full load in the run of 62f5b77, 44.460 mW, whose testbench runs on the store model that gives an unsettled
word inverted.

.. list-table:: Results of release 3.0
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Release 3.0
     - Release 2.0
     - Run
   * - sign-off verdict
     - SIGNOFF OPEN, 26 checks passed; bench, coverage, mutants and gatesim open on the ``mute_reset`` run
     - SIGNOFF PASS, 30 checks
     - whole run with --record
   * - setup, func, slow / fast
     - +0.562 / +2.007 ns
     - +1.089 / +4.387 ns
     - sign-off slack
   * - setup, shift, slow
     - +19.460 ns
     - +21.184 ns
     - sign-off slack
   * - hold, fast / slow
     - +0.099 / +0.290 ns
     - +0.077 / +0.299 ns
     - sign-off slack
   * - full load and idle, standard cells
     - 44.459 mW at 120 MHz, 3.186 mW (7.2%)
     - 32.681 mW at 90 MHz, 1.826 mW (5.6%)
     - ``make check-idle-power``
   * - workload power (``power_mw``)
     - 39.632 mW
     - 29.738 mW
     - sign-off power
   * - static drop, VDD / VSS
     - 0.125% / 0.069%
     - 0.073% / 0.057%
     - sign-off ir
   * - flip-flops behind clock gates
     - 95.3% (9,800 of 10,280)
     - 97.2%
     - ``make check-gating``
   * - hold buffers
     - 2.01% of cell area
     - 2.25%
     - ``make check-holdbuf``
   * - starting utilization, routed
     - 51.6%, 54.5%
     - 51.7%, 54.7%
     - ``make check-util``
   * - synthesized cells
     - 46,691
     - 46,922
     - sign-off size
   * - clock slew at typical
     - 105.2 ps
     - 106.9 ps
     - sign-off clocks
   * - ``focal_cycles``, ``latency_cycles``
     - 80, 9
     - 80, 9
     - bench
   * - refill at a crossing
     - 22.00 frames
     - 21.95 frames
     - ``python3 -m model.refill``
   * - coverage and mutants
     - open at 8.333 ns; at 8.30 ns 99.6% lines, 99.0% branches, 28 of 30 and 20 of 20
     - 99.6%, 99.0%, 28 of 30, 20 of 20
     - ``make function-standin``
   * - abstract, views
     - equal to 2.0's; models within tolerance
     - equal to 1.1's; within tolerance
     - ``make check-abstract``, ``make check-views``

Gating fell from 97.2% to 95.3%. The 130 flip-flops of the store capture and the host's bank select, which sat
behind the store gate, are gone, and synthesis at 8.333 ns gates 188 fewer flip-flops than at 11.111 ns, leaving
them on their data enables.

Open in 3.0
~~~~~~~~~~~

The locked testbench's ``mute_reset`` run fails at 8.333 ns on any RTL. The core period is three fabric periods
within 2 ps, so the testbench's wait for a core edge at least 2 ns from a fabric edge lasts about 42 us, and the
40-frame line whose ``STATE`` it reads has ended. With it, sign-off's coverage and mutant checks give no figures
and its gate-level check fails on the two ``mute_reset`` runs. The items stand in signoff/pending, the run passes
at 8.30 ns (``make check-mute-reset``), and sign-off's function checks at 8.30 ns stand in for the withheld
figures (``make function-standin``). Release 3.0 is therefore not signed off, and every other check passes.

Release 3.1
-----------

Release 3.1 is release 3.0 with the store macros' pins cleared on a clocked core reset (Clocking and reset), so
that a core reset at any instant leaves every store word but the one whose write it met as it was. Releases 1.0
to 3.0 cleared those registers asynchronously, and a core reset late in the access cycle of a host store write
could write the word at a wrong address. Release 3.1 keeps the function at the ports, the pins, the outline, the
abstract and the limits of 3.0, and it is a new layout from the RTL in the same outline. Its balance list holds
four rounds of the search and a fifth written by hand on the clock tree of ``u_cg_buf``, whose fine gates hang one
level deeper than its leaf buffers: the deep subtree's head one size up and the two shallow heads one size down.

Results of 3.1
~~~~~~~~~~~~~~

The layout is the build of commit 38070fa, whose final DEF is the one recorded in eco/release.sha256. The figures
are from the whole sign-off run with --record on that layout and the project checks of the same ``make signoff``
run (run record "Release 3.1").

.. list-table:: Results of release 3.1
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Release 3.1
     - Release 3.0
     - Run
   * - sign-off verdict
     - SIGNOFF OPEN, 26 checks passed; bench, coverage, mutants and gatesim open on the ``mute_reset`` run
     - the same
     - whole run with --record
   * - setup, func, slow / fast
     - +0.358 ns / +1.963 ns
     - +0.562 ns / +2.007 ns
     - sign-off slack
   * - hold, fast / slow
     - +0.087 ns / +0.302 ns
     - +0.099 ns / +0.290 ns
     - sign-off slack
   * - store across core resets inside store accesses
     - 4 of 4 resets, the store kept, every pin at a clock edge
     - fails on 8 store clock edges
     - ``make check-reset-store``
   * - full load, idle, at 120 MHz
     - 42.055 mW, 2.267 mW (5.4%)
     - 44.459 mW, 3.186 mW (7.2%)
     - ``make check-idle-power``
   * - gating, hold buffers
     - 97.2%, 1.91%
     - 95.3%, 2.01%
     - ``make check-gating``, ``make check-holdbuf``
   * - SRAM clock advance
     - least advance 0.440 ns, least room 0.021 ns, hold at the SRAM pins 0.161 ns or more
     - least room 0.156 ns, hold 0.245 ns or more
     - ``make check-clocks``, sign-off's parasitics
   * - gated against ungated registers on each branch
     - within 0.039 ns at slow and 0.034 ns at fast
     - within 0.026 ns and 0.023 ns
     - ``make check-clocks``, sign-off's parasitics
   * - starting utilization, routed
     - 51.6%, 54.5%
     - 51.6%, 54.5%
     - ``make check-util``
   * - synthesized cells
     - 46,716
     - 46,691
     - sign-off size
   * - coverage and mutants
     - open at 8.333 ns; at 8.30 ns 99.6% lines, 98.5% branches, 28 of 30 and 20 of 20
     - open at 8.333 ns; at 8.30 ns 99.6%, 99.0%, 28 of 30, 20 of 20
     - ``make function-standin``
   * - abstract, views
     - equal to 1.1's, as 3.0's is; models within tolerance
     - equal to 2.0's; within tolerance
     - ``make check-abstract``, ``make check-views``

Synthesis of the mended RTL gates 188 more flip-flops than that of 3.0 (9,988 of 10,281), and the clock tree draws
less power with them.

Open in 3.1
~~~~~~~~~~~

The item of 3.0 stays open: the locked testbench's ``mute_reset`` run fails at 8.333 ns on any RTL (Open in 3.0),
so release 3.1 is not signed off either, and every other check passes.
