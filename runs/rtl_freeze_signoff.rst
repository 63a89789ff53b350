Sign-off at RTL freeze
======================

This run signed off the layout of the frozen RTL, after two layout changes: the outline was frozen at the size
that the synthesis gave at 54% and 1.4 to 1 (2738.40 x 1958.04 um), and every scan chain now ends on a flip-flop
that the reset clears. Before the change the four-state check failed on the final netlist, because each chain
ended on a datapath register without reset and ``scan_out`` stayed unknown after reset. Chains 0 and 6 held no
reset flip-flop in their stretch of the placement order, so each now borrows the nearest spare one from another
chain of its clock.

The whole run (``signoff run signoff/karst_dly.toml -j 8 --record``) took 32 minutes and gave ``SIGNOFF PASS``
with 29 checks passed. The report is in ``rtl_freeze_signoff.txt`` beside this file. ``runs/signoff.csv`` holds
its figures for the record check.

.. table:: Before and after

   ==================================  ==================  ==================
   Figure                              Run 4               Run 5
   ==================================  ==================  ==================
   Setup slack, func, slow (ns)        +1.547              +1.935
   Hold slack, func and shift, fast    +0.078              +0.051
   Hold slack, slow (ns)               +0.267              +0.199
   Setup slack, shift, slow (ns)       +20.899             +20.088
   Cell area (um2)                     1,257,319           1,262,873
   Hold buffers (share of cell area)   0.85%               1.31%
   Static drop, VDD                    0.069%              0.087%
   Power, workload (mW)                52.4                52.3
   Four-state check on final.v         fails (scan_out)    passes
   ==================================  ==================  ==================

The shortest hold path at fast, +0.051 ns, runs from a scan input. The worst setup path at slow runs inside an
interpolation lane, from a weight register into the x level.

The kit's extra DRC rules are left out of the whole run (``[decks] extra_rules = false``, allowed above 10,000
cells). They were then run once on the same GDS, with a copy of the configuration that differs only in
``extra_rules = true`` (``--only drc``, 71 minutes): ``PASS drc 3 of 3 items passed``, no marker in the main, the
front-end, the well or the six extra rule decks. Not checked: the kit's density rules. The rtl check proved 33,719 of 34,169 compare points and left 450 points of the lanes' multipliers
to 20,000 random cycles. The static drop is computed with ideal supplies at the block's TopMetal1 pins. Crossings
were not searched in ``shift``, which only shifts scan chains.
