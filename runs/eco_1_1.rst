Release 1.1 metal patch
=======================

Release 1.1 adds ``CTRL.MUTE`` to release 1.0 as a metal-only change on the spare cells. The ECO stage
(``make eco``, flow/eco.tcl) loaded the routed DEF of release 1.0, found its checksum equal to the one recorded in
eco/release_1_0.sha256, timed it on its own extraction, ran the patch script eco/mute.tcl, routed the changed nets,
extracted again and timed the result. The stage took about half a minute on 8 threads. Its reports are in
``build/karst_dly_eco/reports/``.

Patch
-----

The script finds every cell, net and pin by query and takes 12 spare cells from five groups. It moved 40 pins and
routed 29 nets again, 12 of them new and 7 of them tie nets that lost inputs. No cell was added, removed, moved or resized, the fillers stayed, no other
net got new wires, and the router left no violation.

.. table:: Spare cells taken

   ==================================  =====================  ==========================================
   Group                               Cells                  Function
   ==================================  =====================  ==========================================
   ``spare_store_channel_0``           flop, mux2             ``MUTE`` flip-flop and its scan multiplexer
   ``spare_store_channel_0``           nand2, nor2, aoi21     read-back into ``ans_rdata[1]``
   ``spare_store_channel_1``           mux2, inv, buf         hold multiplexer, read-back inverter, first
                                                              repeater
   ``spare_centre_13``                 buf                    second repeater
   ``spare_tile1_channel_0``           buf                    third repeater
   ``spare_lane_strip_6``              inv, nor2              beat gate, ``beat_valid`` and not ``MUTE``
   ==================================  =====================  ==========================================

The first trial took every cell of the group nearest ``load_lock``. The router then moved a 0.4 um jog of
``u_ahb_slave.req_wdata[20]``, whose Metal2 wire runs over the output pin of that group's inverter. The script
now passes over a spare whose signal pins lie under another net's Metal1 or Metal2 wire or first via, and says so
in its report: three cells were passed over (the inverter of store channel 0, the buffers of store channel 2 and
centre 14). The stage fails if any net outside the changed ones has new wires, by comparing the DEF of every net
before and after.

The flip-flop's reset first went to the net of ``load_lock``'s own reset pin, which then drove 9 loads against
the kit's fanout limit of 8. It now takes the nearest branch of that reset tree with room (``net9090``, 8 pins).

The ``MUTE`` net runs from the store channel to the lane strip in four hops of 280, 650, 883 and 625 um
through one buffer in each of the store channel, the centre column and the tile 1 channel. Sign-off's electrical
check found no transition, capacitance or fanout over its limit.

Clock leaf
----------

The flip-flop takes ``clknet_leaf_51_clk_core``, a leaf of the ungated ``clk_core`` tree with two sinks, whose
nearest pin was 8 um away (``make eco-leaf``, on the ECO stage's extraction, each corner in a session of its own).

.. table:: Leaf ``clknet_leaf_51_clk_core``

   ==========================  ==============  ==============
   Figure                      Release 1.0     Release 1.1
   ==========================  ==============  ==============
   Pins                        3               4
   Wire (um)                   14.2            17.2
   Arrival at slow (ns)        2.0797          2.0947
   Arrival at fast (ns)        0.8761          0.8830
   Spread within the leaf      0               0
   ==========================  ==============  ==============

The leaf's arrival moved 15 ps later at slow and 7 ps at fast, against a spread of 0.38 ns over the whole
``clk_core`` tree.

Slack
-----

Sign-off's worst slack at the endpoints that the patch touches, over both modes (``python3 runs/eco_slack.py`` on
the sign-off folders of release 1.0 and 1.1):

.. table:: Worst slack in ns at the touched endpoints

   ==================  =====  ========  ========  ========  ========
   Endpoint            Check  Slow 1.0  Slow 1.1  Fast 1.0  Fast 1.1
   ==================  =====  ========  ========  ========  ========
   MUTE flip-flop D    setup  -         +2.257    -         +4.404
   MUTE flip-flop D    hold   -         +0.552    -         +0.185
   load_lock D         setup  +2.932    +2.516    +4.638    +4.492
   load_lock SCD       hold   +0.529    +0.663    +0.184    +0.214
   ans_rdata[1] D      setup  +6.333    +5.425    +9.072    +8.774
   dly_valid D         setup  +8.797    +6.633    +10.053   +9.314
   dly_delay D         setup  +5.564    +3.488    +8.779    +8.059
   dly_delay D         hold   +0.657    +0.657    +0.228    +0.228
   ==================  =====  ========  ========  ========  ========

The new flip-flop's setup path runs from ``seq_desc_valid`` through the ``CTRL`` write enable and both
multiplexers, so it follows the descriptor port's 5 ns budget like ``load_lock``. The beat strobe now passes the
gate, which costs its loads about 2 ns at slow, with 3.5 ns left. The block's worst figures are unchanged:

.. table:: Block figures

   ===================================  ================  ================
   Figure                               Release 1.0       Release 1.1
   ===================================  ================  ================
   Setup slack, func, slow (ns)         +2.163            +2.163
   Setup slack, func, fast (ns)         +4.605            +4.404
   Setup slack, shift, slow (ns)        +20.721           +20.721
   Hold slack, fast (ns)                +0.045            +0.045
   Hold slack, slow (ns)                +0.288            +0.288
   Wire length (um)                     3,766,136         3,770,427
   Power, workload (mW)                 52.80             52.81
   Static drop, VDD and VSS             0.066%, 0.061%    0.066%, 0.061%
   Frozen: cells added, removed,        -                 0, 0, 0, 0
   resized, moved
   Frozen: nets rerouted                -                 29
   Scan chain 3 (flip-flops)            1,463             1,464
   Mask layers changed                  -                 8 of 33
   ===================================  ================  ================

Mask layers
-----------

``make check-gds-compare`` compared the GDS of 1.0 and 1.1 layer by layer (checks/gds_compare.py). It fails when
a layer other than Metal1 to Metal5 and Via1 to Via4 changes. Eight mask layers changed: Metal2, Metal3, Metal4,
Metal5, Via1, Via2, Via3 and Via4. Metal1, the front-end layers, TopMetal1, TopVia1 and the outline are equal.

Sign-off
--------

The ECO's configuration (signoff/karst_dly_eco.toml) includes the same locked limits and freezes base layers,
placement, pins, pin order, outline, ports and clock tree against the 1.0 DEF, with the spare cells excepted.
Lines from its whole run with ``--record`` (run 8 in runs.csv, 33 minutes on 8 threads), which wrote its figures to
runs/signoff.csv:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  gatesim      24 of 24 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1331 s
           note: survivor 15 (all): u_table_ctrl.u_flush_sync.q is never reset
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  frozen       8 of 8 items passed, 567 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          7 of 7 items passed, 1450 s
           note: not a full proof: 450 of 34172 compare points rest on 20000 random cycles
   PASS  lvs          11 of 11 items passed, 1909 s
   PASS  drc          3 of 3 items passed, 1991 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS karst_dly_eco: 31 passed; not applicable: levels, faults, record

The 450 compare points that rest on random cycles are the lane multipliers, which the release 1.1 proofs of
``make equiv`` cover: the patched RTL against its synthesis with the synthesis hints, and that synthesis against
the routed netlist, both equivalent.

The patched testbench's runs ``mute``, ``mute_load`` and ``mute_reset`` pass on the patched RTL and in gatesim on
the routed netlist, with ``latency_cycles`` 9 over the unmuted lines and ``focal_cycles`` 80. Coverage is 99.6% of
lines and 99.0% of branches, and 29 of 30 mutants and 20 of 20 in control logic are caught. The survivor, 15, is
the one that 1.0 lists (Karst-DLY design review, C2).

Not run here: the kit's extra DRC rules and density rules, as for release 1.0.
