Karst-DLY interface
===================

This page gives what you see at the ports and registers of ``karst_dly``, fully enough to verify the block from.
The function behind it is in the Karst-DLY specification.

Ports
-----

.. table:: Ports

   ===================  =====  ========  =====  ============================================================
   Port                 Dir    Width     Clock  Function
   ===================  =====  ========  =====  ============================================================
   ``clk_core``         in     1                core clock, 120 MHz (releases 3.0, 3.1), 90 MHz (release 2.0)
   ``clk_fab``          in     1                fabric clock, 40 MHz, asynchronous to ``clk_core``
   ``rst_core_n``       in     1                core reset, active low, asynchronous assertion
   ``rst_fab_n``        in     1                fabric reset, active low, asynchronous assertion
   ``seq_desc_data``    in     96        core   line descriptor
   ``seq_desc_valid``   in     1         core   descriptor valid
   ``seq_desc_ready``   out    1         core   descriptor ready
   ``seq_tx_start``     in     1         core   transmit start strobe
   ``dly_valid``        out    1         core   beat valid
   ``dly_index``        out    8         core   element index of the beat's first delay
   ``dly_delay``        out    64        core   four delays, element ``dly_index`` + l in bits [16 l + 15 : 16 l]
   ``ahb_hsel``         in     1         fab    AHB-Lite slave select
   ``ahb_haddr``        in     16        fab    byte address
   ``ahb_htrans``       in     2         fab    transfer type
   ``ahb_hwrite``       in     1         fab    write
   ``ahb_hsize``        in     3         fab    transfer size
   ``ahb_hready``       in     1         fab    bus ready
   ``ahb_hwdata``       in     32        fab    write data
   ``ahb_hrdata``       out    32        fab    read data
   ``ahb_hreadyout``    out    1         fab    slave ready
   ``ahb_hresp``        out    1         fab    response (1 = ERROR)
   ``test_mode``        in     1                test mode: bypasses reset synchronizers, holds SRAM enables low
   ``scan_en``          in     1                scan shift enable, also the clock gates' test enable
   ``scan_in``          in     8                scan chain inputs (chains 0 to 6 on ``clk_core``, 7 on ``clk_fab``)
   ``scan_out``         out    8                scan chain outputs
   ===================  =====  ========  =====  ============================================================

Every output is driven by a flip-flop. ``test_mode`` and ``scan_en`` must be low in functional operation. The RTL
ties ``scan_out`` low, and the layout connects each bit to the last flip-flop of its chain, which is always one
that the reset clears, so ``scan_out`` is known after reset.

Line descriptors and strobe
---------------------------

A descriptor is transferred in a cycle in which ``seq_desc_valid`` and ``seq_desc_ready`` are both high. Its
fields are given in the specification (Geometry, Line descriptor). ``seq_desc_ready`` is high when all of these
hold:

* the core is out of reset (``seq_desc_ready`` is low while ``rst_core_n`` is low and until the core's reset
  synchronizer has released it);
* no pending line is held;
* ``CTRL.LOAD_LOCK`` is clear;
* ``table_ctrl`` is not carrying out a host access.

``seq_tx_start`` is sampled in every cycle. High while the active line waits, it starts that line. High at any
other time it is ignored and sets ``EVENTS.TX_IGNORED``. A line runs for exactly 80 cycles a focal point from the
cycle after its strobe, so the next line's strobe is accepted from 80 x count + 1 cycles after the previous strobe.
A strobe in the same cycle as the transfer of the descriptor that it would start is ignored.

.. table:: STATE bits

   ========  ====================================================================================
   Bit       High while
   ========  ====================================================================================
   IDLE      no line is held, no job runs, no write is queued and no beat is in the pipeline
   ACTIVE    a line is held
   PENDING   a second line is held
   RUNNING   the active line runs its frames, from the cycle after its strobe
   ========  ====================================================================================

Delay bus
---------

Each beat is valid for one cycle. A frame gives 64 beats in consecutive cycles, with ``dly_index`` = 0, 4, ..., 252,
followed by 16 cycles with ``dly_valid`` low. The first beat of a line comes at most 12 cycles after the edge that
samples its strobe, and frames follow every 80 cycles. A frame whose cell is not loaded at its start drives no beats
(see ``EVENTS.UNDERRUN``). ``dly_index`` and ``dly_delay`` hold their last values while ``dly_valid`` is low,
except across a core reset (see Reset behaviour).
At ``LANES`` = 2 a beat comes every other cycle, the first 10 cycles after the strobe, and a frame takes 144 cycles.
Slots are never shared between lines: a pending line whose cell equals one of the active line's has it decoded
again into a slot of its own.

While ``CTRL.MUTE`` is set, the output stage takes no beat. ``dly_valid`` stays low, and ``dly_index`` and
``dly_delay`` hold their values. Everything else runs as with ``MUTE`` clear: lines, frames, refill, ``EVENTS``,
``STATE``, the lane clock gate and the idle state. You can use it to run lines with the bus silent, for example
while the micro-beamformers are tested with delays of their own. Because a ``CTRL`` write is carried out only while
the core is idle, ``MUTE`` cannot change during a line, and a line is muted for all of its frames or for none. The
12-cycle bound on the first beat applies to lines that are not muted.

AHB-Lite slave
--------------

The slave decodes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE
and BUSY transfers get a zero-wait OKAY. Only 32-bit transfers on word addresses are accepted: any other
``ahb_hsize`` or ``ahb_haddr[1:0]`` gets ERROR. ERROR is the two-cycle response of AHB-Lite (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high). Read data is valid in the cycle in which ``ahb_hreadyout`` is high with OKAY.

Registers on the fabric side answer with no wait state. Core registers and the store are reached through the
request channel: the data phase is stretched (``ahb_hreadyout`` low) until the core answers, and ends with OKAY, or
with ERROR where the core refuses the access. The wait is counted from the channel's synchronizers, each of which
takes a level at the second edge of its clock after the level changes, or at the third where the first edge misses
it, and from the core's sequence: the acknowledge rises 3 core cycles after the synchronized request for a
register and 7 for the store. A read raises its request with its address phase and a write one cycle later, and
an access that follows another core access back to back first waits for that handshake to return to zero. At
40 MHz on ``clk_fab`` and 120 MHz on ``clk_core`` the data phase has at most 8 wait states for a single access
and at most 11 for a store access back to back (9 for a register); at the 90 MHz of release 2.0, 9 and 12 (10)
(``python3 -m model.access_wait``).
Outside its own data phases the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low.

Register map
~~~~~~~~~~~~

.. table:: Registers

   =============  =========  ======  ===================================================================
   Address        Name       Side    Fields
   =============  =========  ======  ===================================================================
   0x0000         ID         fabric  RO: 0x4B44_4C59
   0x0004         LINK       fabric  RO: [0] CORE_RESET, [1] CORE_IDLE, [2] FLUSHING
   0x0008         STORE_LOW  fabric  RW: the low half of the next store write (no reset)
   0x0100         CTRL       core    RW: [0] LOAD_LOCK, [1] MUTE
   0x0104         CODE       core    RW: [1:0] K, the Exp-Golomb order
   0x0108         EVENTS     core    RW1C: [0] UNDERRUN, [1] TX_IGNORED (sticky)
   0x010C         STATE      core    RO: [0] IDLE, [1] ACTIVE (a line is held), [2] PENDING, [3] RUNNING
   0x8000-0xFFFF  STORE      core    the node store, 4,096 words of 64 bits
   =============  =========  ======  ===================================================================

Unlisted addresses get ERROR. Writes to read-only registers get ERROR. Unused bits read as zero.

``LINK`` shows the fabric side's synchronized view of the core: ``CORE_RESET`` is high while the core is in reset,
``CORE_IDLE`` while the core holds no line, runs no job and no frame, and ``FLUSHING`` while the channel is being
flushed after a fabric reset. ``CORE_IDLE`` is information only: the core makes its own idle check for every
access. After a fabric reset, ``CORE_IDLE`` reads 0 in transfers that start at the third and fourth rising edges of
``clk_fab``, and ``CORE_RESET`` is valid from the first transfer.

CTRL register
~~~~~~~~~~~~~

.. table:: CTRL bits

   ===  =============  =====================================================================================
   Bit  Name           Function
   ===  =============  =====================================================================================
   0    ``LOAD_LOCK``  holds off descriptors and allows store and ``CODE`` writes (see Core access rules)
   1    ``MUTE``       stops the beats of the delay bus (see Delay bus)
   ===  =============  =====================================================================================

Both bits are cleared by the core reset and kept through a fabric reset. A ``CTRL`` write sets both bits from
``ahb_hwdata[1:0]``, so you change one bit by reading ``CTRL`` and writing the value back with only that bit
changed. The core answers a ``CTRL`` read during a line as well, so you can always read the value to start from.
``MUTE`` is new in release 1.1. In release 1.0 bit 1 reads 0 and a write ignores it.

Store window
~~~~~~~~~~~~

Byte address 0x8000 + 8 w + 4 h reaches half h of store word w (w = 0 to 4,095): bank w[11], word address w[10:0],
bits [31:0] for h = 0 and [63:32] for h = 1.

* A write of half 0 is a write of ``STORE_LOW``. It never reaches the core and always gets OKAY.
* A write of half 1 writes ``{ahb_hwdata, STORE_LOW}`` into word w through the core.
* A read of either half reads word w through the core and returns that half.

Core access rules
~~~~~~~~~~~~~~~~~

The fabric side answers ERROR at once, without a request, to an access of a core register or of the store (other
than a half-0 write) while ``LINK.CORE_RESET`` or ``LINK.FLUSHING`` is high. Otherwise it raises a request, and the
core answers it as follows. "Idle" is the core's own state at the moment it decides, after it has lowered
``seq_desc_ready`` (see Requests against descriptors).

.. table:: Core answers

   ============================  =========================================
   Access                        Carried out when
   ============================  =========================================
   store read                    the core is idle
   store write (half 1)          ``CTRL.LOAD_LOCK`` is set
   ``CTRL`` write                the core is idle
   ``CODE`` write                ``CTRL.LOAD_LOCK`` is set
   ``CODE``, ``CTRL`` read       always
   ``EVENTS`` read or write      always
   ``STATE`` read                always
   ============================  =========================================

An access that is not carried out is refused and gets ERROR. A refused write changes nothing (but see Reset
behaviour for a store write whose request meets a core reset), so a refused
``CTRL`` write leaves both bits as they were. ``LOAD_LOCK`` can only be set while the core is idle, and while it is
set no descriptor is accepted, so a host can load a whole table or configuration set with no line starting on a
half-written set. You load a set in this order:

#. Read ``CTRL``.
#. Write ``CTRL`` with ``LOAD_LOCK`` set and ``MUTE`` as read.
#. Write the store words and ``CODE``.
#. Read ``CTRL`` again.
#. Write ``CTRL`` with ``LOAD_LOCK`` clear and ``MUTE`` as read in step 4.

The second read keeps a change of ``MUTE`` that was made during the load by the same read-modify-write. Note that
writing 1 and then 0 to ``CTRL`` around a load, which served release 1.0, clears ``MUTE``. The sequence above works
on both releases.

Reset behaviour
---------------

.. table:: Reset of one domain alone

   ==============  ===========================================================================================
   Reset           Effect
   ==============  ===========================================================================================
   ``rst_core_n``  Every core register is cleared: lines, jobs, slots, queues, column entries, ``CTRL`` (both
                   ``LOAD_LOCK`` and ``MUTE``), ``CODE`` and ``EVENTS``. ``dly_valid`` and ``seq_desc_ready`` go
                   low at once, ``dly_index`` goes to 0 and ``dly_delay`` keeps its value. The store and the
                   corner buffers keep their contents, but every slot counts as empty. A request already raised
                   by the fabric side stays raised and is answered after the core leaves reset, by the rules
                   above (a store write is then refused, because ``LOAD_LOCK`` is clear, although the core may
                   already have written the word). New core accesses get ERROR while ``LINK.CORE_RESET`` is
                   high.
   ``rst_fab_n``   The AHB slave returns to idle with ``ahb_hreadyout`` high and ``ahb_hresp`` low. A transfer in
                   its data phase is dropped. A request already raised to the core is withdrawn. The payload
                   registers have no reset, so a request that the core has already taken completes with its own
                   data and its answer is discarded. After the reset the fabric side flushes the channel (below)
                   before it raises a new request. The core registers keep their values, ``MUTE`` included, and
                   ``LINK`` does not show ``MUTE``.
   ==============  ===========================================================================================

Each reset is released through a two-stage synchronizer, so a domain leaves reset on the second rising edge of its
clock after the reset pin rises. The AHB master must start no transfer before the third rising edge of ``clk_fab``
after ``rst_fab_n`` rises: the slave still shows ``ahb_hreadyout`` high there, as in reset, and a transfer started
earlier is dropped. The core side needs no such rule, because ``seq_desc_ready`` stays low until the core has left
reset.

No port accepts a transfer while the logic behind it is in reset: ``seq_desc_ready`` is low while the core is in
reset, strobes are ignored there, and core accesses get ERROR while ``LINK.CORE_RESET`` or ``LINK.FLUSHING`` is
high.

Request channel
~~~~~~~~~~~~~~~

The channel uses a four-phase request and acknowledge, each level passed through a two-stage synchronizer. The
fabric side holds the request payload (address, write flag and 64-bit data) stable while the request is high. The
core holds the answer (refused flag and 32-bit read data) stable while the acknowledge is high.

After a fabric reset the acknowledge being low does not show that the core has finished an earlier request, so the
fabric side raises a flush level, which is high during and after its reset. The core answers it with a flush
acknowledge only when the synchronized request is low, its own acknowledge is low and no access is running. The
fabric side then lowers the flush level and waits for the flush acknowledge to fall. ``LINK.FLUSHING`` is high
from the reset until then.

Requests against descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a request arrives, ``table_ctrl`` first lowers ``seq_desc_ready`` and only then tests whether the core is idle,
so a descriptor accepted in the same cycle as the request is seen and the access is refused. While an access is
being carried out, no descriptor is accepted.

Where requests meet
-------------------

.. table:: Contention

   =============================================  ==================================================================
   Case                                           Outcome
   =============================================  ==================================================================
   AHB access and descriptor in the same cycle    the descriptor is accepted; the access is refused if it needs idle
   ``CTRL`` write and descriptor in the same      the descriptor is accepted and the write is refused (ERROR).
   cycle                                          Neither ``CTRL`` bit changes, so the new line runs with the old
                                                  ``MUTE``
   store, ``CODE`` or ``CTRL`` write during a     refused (ERROR), and the line and ``CTRL`` are not affected
   line
   descriptor while a line runs                   becomes the pending line, or waits while one is pending
   strobe while a line runs or none waits         ignored, ``EVENTS.TX_IGNORED`` set
   decoder writes against lane reads on a buffer  never in one cycle: writes only in refill cycles during a line
   both decoders into one staging queue           decoder 0 first, decoder 1 one cycle later; the order of writes
                                                  into a buffer is free, because they reach different fields or
                                                  words
   ``EVENTS`` write-one-to-clear and a new event  the event wins: the bit stays set
   =============================================  ==================================================================

Rules for the host and the sequencer
------------------------------------

The block cannot hold off a descriptor that reaches ``table_ctrl`` together with a ``CTRL`` write, and a reset of
one domain alone can leave the host and the core disagreeing about ``MUTE``. The system around the block must
therefore keep these rules:

* The scan sequencer offers no descriptor from before the host writes ``MUTE`` until that write has its OKAY.
  Otherwise the descriptor can win (see Contention), the write is refused and the line runs with the old ``MUTE``.
* After a core reset ``MUTE`` and ``CODE`` are clear. The sequencer holds its descriptors until the host has
  restored ``CTRL`` and ``CODE`` by the load sequence of Core access rules, writing ``MUTE`` as it wants it in
  steps 2 and 5.
* After a fabric reset the core keeps ``MUTE`` and ``LINK`` does not show it. The host reads ``CTRL`` once
  ``LINK.FLUSHING`` has fallen to learn whether the bus is muted. The core keeps ``LOAD_LOCK`` too, so a fabric
  reset during a table load leaves descriptors held off. If ``LOAD_LOCK`` is set, the host repeats the load from
  step 3 and ends it with steps 4 and 5.
