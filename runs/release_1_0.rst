Release 1.0
===========

Release 1.0 is the layout of the frozen RTL built from commit d1039f6 ("Add a script that tabulates each
interface's worst port slack from a sign-off run"). ``make signoff`` ran on a clean checkout of that commit with an
empty build folder, 8 threads, and ``signoff run --release`` as its sign-off step. It rebuilt the design to GDS,
wrote the hand-off views, gave ``SIGNOFF PASS`` with 30 checks passed (lock, frozen, levels and faults not
applicable), and then passed every project check, the view check and its bad input, and both equivalence proofs.
It took 42 minutes. The sign-off report is in ``release_1_0.txt`` and the project checks' lines in
``release_1_0_checks.txt``, beside this file.

A whole run with ``--record`` on the same layout (run 6 in runs.csv) wrote ``runs/signoff.csv`` before it, because
a release compares its figures with the record and cannot write it. The release run's figures equal run 6's.

Changes since run 5
-------------------

The RTL is unchanged. The layout changed in four ways:

- Spare cells. 50 groups of seven approved cells, with inputs tied low through two tie cells and outputs open,
  are spread over the logic regions (Karst-DLY specification, Spare cells).
- SRAM clock feeds. The chain from each coarse gate to its SRAM clock pins now has one buffer for each 1.6 mm
  instead of 0.8 mm. Buffer stages, not wires, made most of the feed's delay, and the far buffer of the top lane
  tile had been below the low edge of its advance window at both corners.
- Hold margins. A trial of the new layout gave +0.5 ps of hold at fast, from ``scan_in[3]``. The route stage only
  repaired negative slack, and its "extracted" figures were still the global-route estimates, because the timer
  saw the extraction only once it was read back as SPEF. The routed repair now keeps 0.15 ns, the scan inputs are
  timed 0.15 ns early for hold in the flow alone, and the route stage reads its extraction back.
- The corner buffers run in every sign-off simulation on a model that keeps the kit's memory behaviour and checks
  the specification's enable rule at every edge.

.. table:: Before and after

   ===================================  ===================  ===================
   Figure                               Run 5                Release 1.0
   ===================================  ===================  ===================
   Setup slack, func, slow (ns)         +1.935               +2.163
   Setup slack, shift, slow (ns)        +20.088              +20.721
   Hold slack, fast (ns)                +0.051               +0.045
   Hold slack, slow (ns)                +0.199               +0.288
   Cell area (um2)                      1,262,873            1,273,565
   Hold buffers (share of cell area)    1.31%                1.45%
   Utilization, routed                  55.8%                56.0%
   Static drop, VDD                     0.087%               0.066%
   Power, workload (mW)                 52.3                 52.8
   Idle power (share of full load)      2.8%                 3.0%
   SRAM clock advance, slow (ns)        0.83 to 1.22         1.34 to 1.60
   SRAM clock advance, fast (ns)        0.31 to 0.50         0.46 to 0.62
   SRAM advance inside its window       no (top far buffer)  yes, 0.05 ns least room
   Mutants caught, all and control      26 of 30, 19 of 20   28 of 30, 20 of 20
   Spare cells                          none                 50 groups, 0.46%
   ===================================  ===================  ===================

The shortest hold path at fast now runs inside the block, from a line-tracker register into the scan input of a
store capture register (+0.045 ns after the 0.05 ns hold uncertainty). The worst setup path at slow is in an
interpolation lane.

Port slack
----------

Worst slack of each interface (``python3 runs/port_slack.py`` on the release run; each figure is the worst over
the endpoints whose worst path starts or ends at the interface's ports):

.. table:: Worst port slack in ns

   ======================  =====  ==========  =========  ==========  =========
   Interface               Mode   Slow setup  Slow hold  Fast setup  Fast hold
   ======================  =====  ==========  =========  ==========  =========
   ``seq_*`` in            func   +2.856      +0.567     +4.605      +0.153
   ``seq_desc_ready`` out  func   +4.880      +0.709     +5.406      +0.262
   ``dly_*`` out           func   +4.096      +0.611     +4.769      +0.221
   ``ahb_*`` in            func   +8.652      +0.599     +12.175     +0.205
   ``ahb_*`` out           func   +12.412     +0.492     +12.933     +0.160
   ``scan_in*`` in         func   +3.698      +0.813     +4.963      +0.264
   ``scan_out*`` out       func   +3.389      +0.867     +4.967      +0.259
   every input             shift  +22.902     +0.567     +26.425     +0.153
   every output            shift  +26.112     +0.492     +28.092     +0.160
   ======================  =====  ==========  =========  ==========  =========

Approved cells and clock gating
-------------------------------

``make check-cells`` found no instance outside the approved list in the synthesized netlist (54,661 cells, its
clock network 127 cells) or in the routed layout (67,711 cells, its clock tree 2,052 buffers, inverters and
gates)::

    cells: netlist: 0 of 54661 cells outside the approved list
    cells: clock tree: 0 of 127 cells outside the approved list
    cells: layout: 0 of 67711 cells outside the approved list
    cells: clock tree: 0 of 2052 cells outside the approved list

``make check-gating`` found 10,118 of the 10,409 flip-flops behind the 127 clock gates (97.2%). The 50 spare
flip-flops, whose clock is tied off, are left out::

    gating: 10118 flip-flops behind 127 clock gates, 50 spare flip-flops with a tied clock left out
    gating: 10118 of 10409 flip-flops gated (97.2%, at least 90% wanted)

Idle power
----------

``make check-idle-power`` simulates the routed netlist through the testbench's workload run, records the activity
of two windows that the run prints as figures, and computes the standard-cell power of each at the typical
corner on the routed wires, extracted by the check itself with the platform's rules. The full-load window runs
from 275,961 to 573,596 ns (297.6 us of running lines) and the idle window from 574,329 to 597,664 ns (23.3 us
with the core idle, its clocks gated).

.. table:: Power by window (typical corner, mW)

   ===========  =========  =====  ==========  ==============  ======  ==============
   Window       Registers  Logic  Clock tree  Standard cells  Macros  Pins annotated
   ===========  =========  =====  ==========  ==============  ======  ==============
   full load    35.155     4.823  17.035      57.013          27.489  100.0%
   idle         0.836      0.008  0.891       1.735           0.005   100.0%
   ===========  =========  =====  ==========  ==============  ======  ==============

Idle power is 1.735 / 57.013 = 3.0% of full load (at most 15%). The clock tree is 29.9% of the standard cells'
full-load power and 51.4% of their idle power. The power engine is OpenSTA inside OpenROAD. The layout tool's own
power report gave about twice OpenSTA's full-load power and under half its idle power on the same netlist and
activity, so the ratio is taken from the engine that sign-off's power check also uses. Sign-off's own power
figure, over the whole workload and with macros, is 52.8 mW.

Views
-----

``make check-views`` timed the abstract and each corner's model in a one-instance top against the port budgets
and compared every interface with the figures above, within 0.1 ns plus 5% of the clock's mean arrival (0.210 ns
on ``clk_core`` and 0.133 ns on ``clk_fab`` at slow, 0.145 and 0.115 ns at fast). The largest difference was
+0.134 ns, on the hold of the ``seq_*`` inputs at slow, where the model reads more slack than sign-off. With the
fast model read as the slow one the check failed, as it must.

Extra DRC rules
---------------

The kit's extra DRC rules were run on the GDS of the same layout, built from the same flow in a clean checkout
(identical DEF, and ``strmcmp`` found no difference between the two GDS files), with a copy of the configuration
that differs only in ``extra_rules = true`` (``--only drc``, 71 minutes)::

    PASS  drc          3 of 3 items passed, 4269 s
            note: density was not checked

Not checked
-----------

The kit's density rules were not run, because the block carries no fill; the chip's fill step adds it. Crossings
were not searched in ``shift``, which only shifts scan chains. The static drop is computed with ideal supplies at
the block's TopMetal1 pins. The lock check was not applicable in the clean checkout, which has no copy of the
locked files beside it; it passed in run 6.
