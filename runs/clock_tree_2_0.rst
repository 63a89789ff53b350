Release 2.0 clock tree trials
=============================

The RTL of release 2.0 (commit 43ff1aa) puts about 1,050 fine clock gates of eight flip-flops each into the
tree. The trials below built that netlist to GDS with one tree step after another (``make finish``, 8 threads),
and each was judged by the project's checks on its routed layout, with the parasitics that the checks extract
(``make check-holdbuf``, ``check-clocks``, ``check-idle-power``, and a clock-pin slew report at typical). Trial
e is the layout of commit bcaf7c8. Trial f adds the balance stage after routing (commit 377f5df) and was the
layout of release 2.0 at commit a7c05cd. Trial g, the fifth attempt, balances on sign-off's parasitics by a search;
it closed the ``clk_core`` spread but raised the idle power over its target and was taken back out. Trial h, the
sixth, bounds that search's clock buffer area at idle; with a last round written by hand it was the layout of
release 2.0 at commit 399abc1, with one spread of four 0.002 ns wider than 1.1's. Trial i, the seventh, moves
cells by hand on the routed wires of h22 and closes that spread.

.. table:: Trials (route stage on its own extraction; arrival and spread at the ``clk_core`` port registers)

   =====  ==========================================  =======  =========  ========  ========  ===========  ==========  ==========
   Trial  Tree step                                   Setup    Hold fast  Hold      Mean      Spread       SRAM room   Power
                                                      slow ns  ns         buffers   slow ns   slow / fast  fast ns     load/idle
   =====  ==========================================  =======  =========  ========  ========  ===========  ==========  ==========
   a      leaf buffers, one tree call on all nets     +0.771   -0.080     7.68%     2.299     2.345 / -    0.031       27.8/1.63
   b      two tree calls, gates of 8 pins             +1.327   +0.101     2.04%     2.328     0.284/0.107  0.104       not run
   c      gates of at most 4 pins                     +1.254   +0.066     2.23%     2.014     0.291/0.113  -0.034      32.6/1.80
   d      c, SRAM advance buffers, port leaves        +1.076   +0.090     2.47%     2.234     0.253/0.097  0.090       not run
          balanced on the global routes
   e      c and SRAM advance buffers                  +1.074   +0.093     2.25%     2.021     0.307/0.118  0.097       32.7/1.80
   f      e and port register leaves balanced on      +1.074   +0.068     2.25%     2.071     0.160/0.049  0.097       32.7/1.80
          the extraction after routing
   =====  ==========================================  =======  =========  ========  ========  ===========  ==========  ==========

Release 1.1 reads 2.039 ns mean and 0.128 / 0.042 ns spread in the same check. The mean may move by 0.202 ns at
slow and 0.144 ns at fast.

Trial a
-------

With every clock net named to one call of the tree builder, the nets behind the coarse gates were balanced
each on its own, and the port trees did not see them: the coarse-gate branches reached their registers at 3.4
to 4.4 ns against 1.7 ns on the port's own branch. Hold repair needed 7,868 buffers at the tree step
(``cts: 7868 hold buffers, 66775 um2, 5.59% of cell area``). The fix was to build the trees in two calls,
behind the coarse gates first and then from the ports, so that the port trees see the delay behind each gate.

Trial b
-------

The two calls balanced the branches (gated and ungated registers within 0.05 ns on each branch) and hold
buffers fell to 2.04%. But the gate comes in one size, and eight clock pins on it read up to 0.177 ns of
slew at typical after routing, with 1,776 pins over 0.150 ns::

    slew sg13g2_slgcp_1         n  7819 mean 0.128 p95 0.161 max 0.177 over125 5358 over150 1776

Eight pins read 0.137 to 0.177 ns and four pins 0.078 to 0.113 ns, so each gate was copied beside its
registers to keep at most four pins. The three trunk buffers that brought the port registers to 1.1's
estimate at the tree step left them 0.289 ns late after routing, over the 0.202 ns allowed: the leaf-level
tree reads closer to its routed figure than 1.1's did, so the trunk target was set from this run. The power
check of this trial stopped on a primitive with no name in the simulator's activity file, which the timer
refuses, and the check now leaves such primitives out.

Trial c
-------

Gates of at most four pins (1,036 copies) brought the clock-pin slew at typical to at most 0.112 ns and
the mean arrival to 2.014 ns. Full load fell to 32.641 mW and idle to 1.796 mW. The faster leaves made the
register tree behind ``u_cg_buf`` shallower, so the corner-buffer SRAMs of lane tile 3 came 0.034 ns
outside their windows at fast::

    clocks: fast: u_corner_buf.g_buf[3].u_far.u_macro  clock 0.538 ns,  28 registers at 0.930 ns, advance 0.391 ns in 0.426 to 1.743

The tree step now adds buffers ahead of the register tree of each SRAM branch, after the SRAM feed, until the
least advance reaches 0.75 ns in its own estimate (two buffers, room 0.097 ns after routing).

Trial d
-------

The spread at the port registers was the one target still missed. It comes from two sources: the port
registers sit at opposite edges of the die, the sequencer's inputs on the west and the delay bus on the east,
and the branch of ``u_cg_lane`` (the delay bus registers) routes 0.12 to 0.2 ns earlier than the sequencer's,
though the tree step's estimate has them equal. This trial balanced the port register leaves on the global
routes, where the estimate is nearer the routed wires: each leaf more than half a buffer before the latest got a
delay buffer ahead of it, round by round. It took 275 buffers in four rounds and brought the leaves within
0.1 ns on the global routes, but after routing the spread was still 0.253 ns at slow and 0.097 ns at fast. The
``clk_fab`` mean moved 0.209 ns, over the 0.132 ns allowed, and the gated registers of the ``clk_core`` branch
came 0.138 ns after the ungated ones, over 0.108 ns. The step was taken out again.

Trial e
-------

Trial c with the SRAM advance buffers is the layout that was signed off. Its check-clocks lines::

    clocks: slow: clk_core port registers at mean 2.021 ns against 2.039 (-0.018 of 0.202 allowed), spread 0.307 ns against 0.128, 277 registers against 277
    clocks: slow: clk_fab port registers at mean 0.742 ns against 0.633 (+0.109 of 0.132 allowed), spread 0.052 ns against 0.027, 116 registers against 116
    clocks: fast: clk_core port registers at mean 0.869 ns against 0.875 (-0.006 of 0.144 allowed), spread 0.118 ns against 0.042, 277 registers against 277
    clocks: fast: clk_fab port registers at mean 0.333 ns against 0.281 (+0.052 of 0.114 allowed), spread 0.023 ns against 0.012, 116 registers against 116
    clocks: least SRAM clock advance 0.512 ns, least room to its window's edge 0.097 ns, worst hold slack at SRAM pins 0.187 ns

The mean arrival of each clock is within its tolerance at both corners, and the spread is wider than 1.1's at
both corners and both clocks. Its power check gave 32.654 mW at full load and 1.796 mW idle (5.5%).

Trial f
-------

Only the extraction after routing tells the arrival well enough, so a new stage (flow/balance.tcl) balances
the port register leaves there and routes the change as one round of edits on the routed layout. Each leaf of
port registers gets delay buffers ahead of it, one at a time, while each brings it nearer the latest leaf at
both corners (a slow distance counts a third, as 1.1's spreads do) and none takes it past the latest. It took
41 buffers and routed 58 nets again, with no router violation and no hold repair::

    balance: before clk_core port registers at slow, mean 2.142 ns, spread 0.328 ns over 277 registers on 108 leaves
    balance: before clk_core port registers at fast, mean 0.813 ns, spread 0.113 ns over 277 registers on 108 leaves
    balance: 41 delay buffers ahead of early port register leaves
    balance: 41 cells new or resized, 58 nets routed again, 0 router violations left
    balance: after clk_core port registers at slow, mean 2.195 ns, spread 0.169 ns over 277 registers on 108 leaves
    balance: after clk_core port registers at fast, mean 0.833 ns, spread 0.044 ns over 277 registers on 108 leaves

check-clocks then read ``clk_core`` at 2.071 ns mean and 0.160 ns spread at slow, 0.890 ns and 0.049 ns at
fast, against 1.1's 0.128 and 0.042 ns. ``clk_fab`` kept 0.052 and 0.023 ns: its early leaf is a gate of four
pins 0.05 ns before the rest, and one buffer takes it 0.06 ns past the latest.

A band rule was tried as well: every leaf brought into a band 0.09 ns wide at slow and 0.03 ns at fast below
the latest, by delay buffers for early leaves and, for late ones, a stronger leaf buffer or a copy of the gate
taking half its pins. It made 91 moves and left the spread wider (0.232 and 0.055 ns on ``clk_core``, 0.076 and
0.031 ns on ``clk_fab``, from the stage's own report), because a resized leaf or an added gate loads the net
above it and moves its neighbours, which the rule judged one leaf at a time. The delay-only rule stayed.

The spread target stays open with the figures of trial f, after four attempts (the one-call tree of trial a,
the two-call tree of trials b, c and e, the balance on global routes of trial d, and the balance on the
extraction of trial f). What limits it is that a delay buffer moves a leaf by about 0.11 ns at slow and
0.04 ns at fast together, while the leaves differ by other ratios at the two corners (wire against cell
delay), so the slow spread cannot close without opening the fast one, and that ``clk_fab``'s early leaf is
closer to the latest than one buffer.

Spread on sign-off's parasitics
-------------------------------

The release run times ``make check-clocks`` on the parasitics of its whole sign-off run, which scale the kit's
nominal capacitance by 1.12 at slow and 0.88 at fast, where the balance stage and the check's own extraction
read nominal capacitance at both corners. On the release layout (trial f) that gives::

    clocks: slow: clk_core port registers at mean 2.154 ns against 2.127 (+0.027 of 0.206 allowed), spread 0.131 ns against 0.128, 277 registers against 277
    clocks: slow: clk_fab port registers at mean 0.775 ns against 0.665 (+0.110 of 0.133 allowed), spread 0.051 ns against 0.024, 116 registers against 116
    clocks: fast: clk_core port registers at mean 0.894 ns against 0.889 (+0.005 of 0.144 allowed), spread 0.063 ns against 0.044, 277 registers against 277
    clocks: fast: clk_fab port registers at mean 0.344 ns against 0.291 (+0.053 of 0.115 allowed), spread 0.026 ns against 0.014, 116 registers against 116

The arrival of each port register on those parasitics, one corner a session, sorted by leaf, shows which leaves
set the spread. With ``SO`` the sign-off run's output folder and ``CORNER`` and ``SPEF`` set for each corner::

    CHECK_INPUT=build/karst_dly/final.def CORNER=slow SPEF=$SO/parasitics/slow_1p08V_125C.spef OUT=ports_slow.txt \
      RESIZE_CELL=clkbuf_leaf_0_clk_fab RESIZE_MASTERS="sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2" PROBE_PINS="..." \
      openroad -no_splash -exit runs/port_leaves.tcl
    python3 runs/port_leaves.py ports_slow.txt ports_fast.txt

    clk_core: 277 registers on 108 leaves
      slow: 2.094 to 2.224 ns, spread 0.130 ns
      fast: 0.864 to 0.927 ns, spread 0.063 ns
    clk_fab: 116 registers on 35 leaves
      slow: 0.732 to 0.783 ns, spread 0.051 ns
      fast: 0.324 to 0.350 ns, spread 0.026 ns

The spreads are those of the check to within a rounding of 1 ps.

- ``clk_core``, slow 2.094 to 2.224 ns and fast 0.864 to 0.927 ns. The earliest leaves at both corners are copies
  of the gates of the line trackers' ``start_pos`` registers in ``u_line_seq`` (2.094 to 2.133 ns at slow, 0.864
  to 0.875 ns at fast), which the balance stage, on nominal wires and with both corners in one session, left
  without a buffer. The latest are the delay-bus leaves ``clkleaf_211`` and ``clkleaf_147`` (2.224 ns at slow,
  0.922 ns at fast) and ``clkleaf_257`` (0.927 ns at fast). One delay buffer (about 0.11 ns at slow and 0.04 ns
  at fast) would bring the earliest of these gates into both windows, but it would take those at 2.12 to 2.13 ns
  at slow past the latest leaf, so a balance on sign-off's parasitics alone would not close ``clk_core`` either.
- ``clk_fab``, slow 0.732 to 0.783 ns. The three early leaves are the inferred gate ``clockgate$_1``, its copy and
  a copy of ``clockgate$_2`` (0.732, 0.742 and 0.763 ns at slow, 0.324 to 0.335 ns at fast), all three driven by
  one ``sg13g2_buf_8``. Without them the spread is 0.014 ns at slow and 0.013 ns at fast, inside 1.1's. They differ
  among themselves by 0.031 ns at slow, more than the 0.024 ns allowed, so no single step moves all three into the
  window. Their shared driver, timed at each size on the same parasitics, moves them together and moves the leaf
  of ``ahb_hreadyout`` with them:

  ===============  ===================  ===================  =====================
  Driver           three gates, slow    three gates, fast    ``ahb_hreadyout``,
                   (ns)                 (ns)                 slow / fast (ns)
  ===============  ===================  ===================  =====================
  sg13g2_buf_8     0.732 to 0.763       0.324 to 0.334       0.769 / 0.338
  sg13g2_buf_4     0.787 to 0.818       0.345 to 0.356       0.828 / 0.360
  sg13g2_buf_2     0.814 to 0.845       0.354 to 0.365       0.860 / 0.371
  ===============  ===================  ===================  =====================

  Every size past the buffer in place takes them past the latest leaf (0.783 ns at slow), and a delay buffer
  ahead of one gate takes it about 0.11 ns later. The gates of ``clk_fab`` were copied by the tree step to keep
  four pins each; in release 1.1 they were not.

The same check writes the spread of the flip-flops behind each clock gate, down to the next gate
(``gates_slow.txt`` and ``gates_fast.txt`` in its output folder). On the release layout, with sign-off's
parasitics:

.. table:: Spread by gate (flip-flops down to the next gate; range and mean of their clock arrival in ns)

   ====================  ==========  ==========================  ==========================
   Gate                  Flip-flops  Slow: range, mean           Fast: range, mean
   ====================  ==========  ==========================  ==========================
   ``u_cg_seq``          8,402       0.246, 2.105                0.104, 0.864
   ``u_cg_lane``         615         0.365, 2.026                0.152, 0.843
   ``u_cg_buf``          768         0.322, 2.406                0.111, 1.017
   ``u_cg_store``        130         0.038, 2.303                0.017, 0.968
   fine gates, RTL       960 gates   at most 0.001 each          at most 0.001 each
   fine gates, inferred  90 gates    at most 0.001 each          at most 0.001 each
   gate copies           1,036       at most 0.001 each          at most 0.001 each
   ====================  ==========  ==========================  ==========================

The flip-flops behind a coarse gate count those behind its fine gates too. Each fine gate or copy drives its
flip-flops within 1 ps, so the spread of a branch is the spread among its leaves.

Those closing steps were left for a fifth attempt, which follows as Trial g.

Trial g
-------

The fifth attempt first asked why the balance stage of trial f read the spread so differently from sign-off
(0.169 and 0.044 ns on ``clk_core`` in its own report, 0.131 and 0.063 ns on sign-off's parasitics). Its
extraction differed from sign-off's in four ways, each measured on the routed layout of trial e (the stage's
input) and on the release layout:

- It ran inside the layout tool, whose extraction gives other coupling capacitance than OpenROAD's from the
  same rules file. Timed on it, the ``clk_core`` port registers read 2.089 ns mean and 0.300 ns spread at slow and
  0.849 and 0.126 ns at fast, against 2.105, 0.281, 0.873 and 0.113 ns on OpenROAD's (tool notes, Extraction).
- The kit's technology LEF gives Via3 no resistance (its line is a comment); sign-off sets 20 ohm, as for the
  other Via layers.
- Sign-off scales the nominal capacitance by 1.12 at slow and 0.88 at fast; the stage read nominal capacitance
  at both corners.
- The stage took the late arrival at slow and the early one at fast, with the 5% derates of the SDC on them;
  sign-off and the check take the mean of the early and late arrival at each corner on its own.

OpenROAD's extraction in a process of its own (``flow/extract.tcl`` of commit 2fb4fa5) with Via3 at 20 ohm, copied with the
capacitance unit set to 1.12 and 0.88 pF, equals sign-off's slow SPEF of the release layout line for line below
its header, and the mean of early and late arrival per corner (``report_arrival -scene``) gives the figures of
``runs/port_leaves.py`` on sign-off's SPEF to within 1 ps. The balance stage of commit 2fb4fa5 read the clock
arrival that way.

On those parasitics the routed layout of trial e reads ``clk_core`` at 0.281 ns spread at slow and 0.113 ns at
fast. Its early leaves are the delay bus leaves of ``u_out_stage`` behind ``u_cg_lane`` (0.08 to 0.28 ns early at
slow), all ungated, and the main group (the line trackers' gates and ``table_ctrl``) lies within 0.100 and
0.037 ns. So the stage was written again as a search over moves, each tried on the extraction and undone, and
scored on every leaf at once: a leaf's distance below a window as wide as the aim (0.85 of 1.1's spread) under
the latest leaf, squared and added over all leaves and both corners. The moves are a new size for a leaf buffer
or a clock buffer up to three levels above a leaf (never one above an SRAM clock pin or a coarse gate), a leaf
that takes another net of its own gated clock nearby as its input, and a delay buffer ahead of a gate leaf only.
An ungated leaf is made later by hanging it below a neighbouring leaf of its gated clock, never by a new buffer.
Rounds of moves are routed and extracted in between; the last round takes only sizes, which its extraction
times as they will be routed. The runs that decided its form, each on the routed layout of trial e:

.. table:: Balance search trials (``clk_core`` and ``clk_fab`` spread at slow / fast after the stage, ns)

   =====  ====================================================  ===============  ===============  ==========
   Run    Search                                                ``clk_core``     ``clk_fab``      Moves kept
   =====  ====================================================  ===============  ===============  ==========
   g1     score on the spread alone, leaf and parent sizes       0.241 / 0.103    0.051 / 0.026    7
   g2     window score, leaf and parent sizes                    0.222 / 0.093    0.048 / 0.027    36
   g3     window score, any buffer above a leaf, three rounds    0.114 / 0.044    0.037 / 0.023    92
   g4     g3 in four rounds, the last one sizes only             0.092 / 0.044    0.041 / 0.025    88
   g5     g4's first two rounds, then three rounds with at       0.109 / 0.044    0.029 / 0.017    100
          most three levels, no leaf taken from a driver that
          it alone loads, and each step undone unless it helps
   =====  ====================================================  ===============  ===============  ==========

g1 and g2 stalled: many delay bus leaves sit at the same early arrival, so one leaf brought in leaves the
spread as it was, and a leaf buffer or its parent at its smallest size moves it by too little. g3 and g4 moved
whole subtrees of ``u_cg_lane`` by sizing the buffers above the leaves and closed ``clk_core``, but left
``clk_fab`` wide: a gate that took another input left a clock buffer driving nothing, which the stage took out a
round later without timing it, and in g4 a new size for the root buffer of ``clk_core`` took hold slack at fast
below the stage's 0.06 ns, and the hold repair of that round made 410 cells new or resized. In g5 a step whose
moves, kept together, did not lower the score is undone (a first continuation of g4, stopped, had flipped one
buffer between two sizes on their trial gains), no buffer is left without loads, and sizes stop three levels
above a leaf. Its hold repair still made 432 cells new or resized in its third round.

The searches took 23 to 45 minutes each, so the flow of commit 2fb4fa5 replayed the moves of g5 from
``flow/balance_moves.txt``, round by round, in about 4 minutes, and ``make balance-search`` found them again for
another routed layout (with ``BALANCE_FROM``, going on from a list's rounds). The replay checked that its base was
the routed DEF's checksum; two builds of the list, and the release run below, gave the same final DEF (sha256
b708457e...). Its 100 moves are 72 sizes and 28 new inputs, and no delay buffer, so the 41 delay buffers of trial
f ahead of ungated leaves were gone. ``make check-clocks`` on that final DEF, with parasitics extracted as
sign-off extracts them, read::

    clocks: slow: clk_core port registers at mean 2.128 ns against 2.127 (+0.001 of 0.206 allowed), spread 0.109 ns against 0.128, 277 registers against 277
    clocks: slow: clk_fab port registers at mean 0.777 ns against 0.665 (+0.112 of 0.133 allowed), spread 0.029 ns against 0.024, 116 registers against 116
    clocks: fast: clk_core port registers at mean 0.920 ns against 0.889 (+0.031 of 0.144 allowed), spread 0.044 ns against 0.044, 277 registers against 277
    clocks: fast: clk_fab port registers at mean 0.345 ns against 0.291 (+0.054 of 0.115 allowed), spread 0.017 ns against 0.014, 116 registers against 116
    clocks: least SRAM clock advance 0.495 ns, least room to its window's edge 0.070 ns, worst hold slack at SRAM pins 0.177 ns

``clk_core`` met 1.1's spread at both corners (0.109 against 0.128 ns at slow, 0.044 against 0.044 ns at fast).
``clk_fab`` was narrower than in trial f (0.029 against 0.051 ns at slow, 0.017 against 0.026 ns at fast) but
still wider than 1.1's. Its latest leaf is the gate copy ``clockgate$_1_part_1`` (0.790 ns at slow), which took
an upper net of the ``clk_fab`` tree as its input in round 3, a move that the search timed without the new wire;
routed, it is the latest ``clk_fab`` leaf, and the sizes of rounds 4 and 5 could not bring it back. Its earliest
are ``clockgate$_2`` and its copy at fast (0.332 and 0.333 ns against 0.349 ns for the latest). Without those
three gates ``clk_fab`` lies within 0.019 and 0.013 ns.

The release run of g5
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean checkout of commit 9950bbd (the search balance, its list, and the views and checksum of
its layout), with an empty build folder and home folder, 8 threads and ``--release``, took 59 minutes and gave
``SIGNOFF PASS karst_dly: 30 passed`` with the record compared (21 of 21), setup +1.097 ns at slow and +4.220 ns at
fast, hold +0.364 ns at slow and +0.116 ns at fast, ``power_mw`` 29.746, clock slew 106.9 ps, IR drop 0.071% and
0.057%, DRC 0 markers, LVS clean, and both proofs of ``make equiv`` equivalent. Hold buffers took 2.47% of the cell
area (3,942, against 3,574 in trial f): the balance stage's hold repair made 430 cells new or resized after the
moves of its third round. It ended with ``FAIL signoff: check-util check-idle-power check-clocks``::

    idle-power: load: standard cells 32.678 mW (registers 12.268, logic 4.643, clock tree 15.767), macros 27.489 mW, 100.0% of pins annotated
    idle-power: idle: standard cells 1.848 mW (registers 0.840, logic 0.006, clock tree 1.002), macros 0.005 mW, 100.0% of pins annotated
    FAIL idle-power 1.848mW idle power over 1.83 mW
    FAIL clocks 0.495ns slow: clk_fab spread at the port registers 0.029 ns, wider than the reference's 0.024; fast: clk_fab spread at the port registers 0.017 ns, wider than the reference's 0.014

The idle power rose from 1.798 mW (trial f) to 1.848 mW, over the 1.83 mW that release 2.0 allows, all of it in
the clock tree (0.952 to 1.002 mW): the search gave larger sizes to clock buffers of the branches that run at idle
(the root of ``clk_core`` above the line trackers' gates, and ``clk_fab``) and scored no power. A met power target
is not traded for the spread, so commit bb2f6c4 took the search balance, its list and the views of its layout back
out, and release 2.0 stays the layout of trial f (commit a7c05cd). A sixth attempt would start from commit 2fb4fa5
and score the idle power of each move (no size up on a branch that runs at idle), time a moved pin with an
estimate of its wire, and bound the hold repair's cells.

Not run: the power check of trials b and d, and any sign-off run of trials a to d or of runs g1 to g4; the kit's
extra DRC rules on the layout of g5 (started beside its release run and stopped when the layout was taken out).

Trial h
-------

The sixth attempt starts again from the search of trial g (commit 2fb4fa5) and bounds what it may cost at idle.
The coarse gates are closed in the idle window (``power_1_1.rst``), so the clock buffers that run there are
those above every clock gate: the root branches of ``clk_core`` and ``clk_fab`` up to their leaves and fine
gates. The search now adds, over all its moves, at most a set clock buffer area in those branches
(``port_balance_idle_area``): a size up there counts the area that it adds, a size down the area that it frees,
and a delay buffer ahead of a gate on such a branch its own area. The list of trial g had added 239.5 um2 there
(counted by replaying it with the new stage), for the 0.050 mW of idle power that took it over its target.
Two more changes came from the causes found in trial g: a leaf takes another net as its input only where that
net already has a cell within 40 um of it (``port_balance_pin_reach``), since the search times a moved pin
without its new wire; and a clock and corner whose step fails is passed over for the rest of the round, where
the search of trial g ended the round and left the other clocks and corners untried. Every run below starts
from the routed layout of trial e (sha256 436186...) and reads sign-off's parasitics, as in trial g.

.. table:: Balance search trials of the sixth attempt (spread at the port registers, slow / fast, ns, after the
   stage's last round; area added at idle in um2)

   =====  ========================================================  ===============  ===============  ======
   Run    Search                                                    ``clk_core``     ``clk_fab``      Area
   =====  ========================================================  ===============  ===============  ======
   h1     no area at idle, three levels, five rounds                 0.150 / 0.062    0.051 / 0.026    -3.6
   h2     100 um2, three levels (stopped after round 2)              0.148 / 0.062    0.037 / 0.016    87.1
   h3     60 um2, any level in rounds 1 and 2                        0.121 / 0.052    0.047 / 0.022    59.9
   h4     100 um2, any level in rounds 1 and 2                       0.105 / 0.060    0.037 / 0.020    90.7
   h5     h4 and two rounds more, 130 um2, any level                 0.102 / 0.046    0.039 / 0.018    128.8
   h6     h5 and two rounds more, 150 um2, new inputs within 80 um   no move found
   h7     h5 and a round by hand: both early ``clk_fab`` gates on    0.102 / 0.051    0.027 / 0.009    134.3
          one new buffer from the net above their own (``buf_1``),
          and ``clkleaf_15`` one size down
   h8     h5 and a round by hand: each early gate on a buffer of    0.102 / 0.046    0.062 / 0.030    150.6
          its own from the net above
   h9     h7's buffer, then two rounds of search, 150 um2, any      0.102 / 0.046    0.026 / 0.010    136.1
          level, failed clocks and corners passed over
   =====  ========================================================  ===============  ===============  ======

Figures of h2 are the stage's own at the end of its second round, before routing; the others are after the
stage's last routed round, on the extraction that sign-off makes. h1 stalled: with no area at idle, the
early branches of the root of ``clk_core`` (the line trackers' gates) could not be made sooner or the late ones
later. Any level in the first rounds (h3, h4) let the search resize the upper buffers of ``u_cg_lane``, which is
closed at idle and costs nothing there, and h4 closed ``clk_core`` at slow. The search then spent the area at
idle on three ``clk_fab`` buffers (``sg13g2_buf_8`` to ``sg13g2_buf_16``, 92.5 um2 in round 1) and left the two
early gates of ``clk_fab``, ``clockgate$_1`` and its copy, 0.02 to 0.03 ns early at slow: they share their
driver, an ``sg13g2_buf_8``, with a third gate and a buffer of four leaves, so no size of that driver moves them
alone. The round by hand of h7 gives the two gates a ``sg13g2_buf_1`` of their own from the net above that
driver, which brings them to 0.790 and 0.802 ns at slow, inside 0.004 ns of the latest leaf; a larger buffer
(``sg13g2_buf_2``, ``sg13g2_buf_4``) left them early (0.763 and 0.771 ns), and a buffer for each gate left the
first gate earlier still (0.740 ns), since a lone gate loads its buffer less. ``clkleaf_15``, the earliest
``clk_core`` leaf at fast (0.874 ns against 0.880 for the next), came 0.005 ns earlier at a size down (its
smaller input loaded its parent less) and took a whole stage (0.13 ns at slow) below a neighbouring leaf, so
neither was kept.

The replay of h4 was measured on its routed layout: ``make check-idle-power`` gave 1.813 mW idle and 32.684 mW at
full load (trial e: 1.796 and 32.654), 0.19 uW for each um2 of the 90.7 um2 added, and ``make check-clocks`` on
parasitics extracted as sign-off extracts them read the same spreads as the stage (0.105 / 0.062 ns and 0.039 /
0.021 ns after its replay). Run h9 is the layout of this attempt: its list is ``flow/balance_moves.txt``, which
the balance stage replays from the routed layout of trial e.

The release run of h9
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean checkout of commit 0fcffbb (the balance stage and list of this attempt, and the views
and checksum of its layout), with an empty build folder and home folder, 8 threads and ``--release``, took 53
minutes. The balance stage gave the same final DEF as the build in the working checkout (sha256 ff24ce35...), and
sign-off gave ``SIGNOFF PASS karst_dly: 30 passed`` with the record compared (21 of 21): setup +1.089 ns at slow
and +4.387 ns at fast, hold +0.299 ns at slow and +0.077 ns at fast, ``power_mw`` 29.736, clock slew 106.9 ps, IR
drop 0.073% and 0.057%, DRC 0 markers, LVS clean, both proofs of ``make equiv`` equivalent. The balance stage made
no hold repair (hold at fast stayed at 0.075 ns on its own extraction), so the hold buffers are those of trial f:
3,574, 2.25% of cell area. It ended with ``FAIL signoff: check-util check-clocks``::

    idle-power: load: standard cells 32.679 mW (registers 12.268, logic 4.640, clock tree 15.771), macros 27.489 mW, 100.0% of pins annotated
    idle-power: idle: standard cells 1.824 mW (registers 0.840, logic 0.006, clock tree 0.978), macros 0.005 mW, 100.0% of pins annotated
    PASS idle-power 5.6% of 32.679 mW at full load, 1.824 mW idle
    clocks: slow: clk_core port registers at mean 2.126 ns against 2.127 (-0.001 of 0.206 allowed), spread 0.102 ns against 0.128, 277 registers against 277
    clocks: slow: clk_fab port registers at mean 0.783 ns against 0.665 (+0.118 of 0.133 allowed), spread 0.026 ns against 0.024, 116 registers against 116
    clocks: fast: clk_core port registers at mean 0.903 ns against 0.889 (+0.014 of 0.144 allowed), spread 0.046 ns against 0.044, 277 registers against 277
    clocks: fast: clk_fab port registers at mean 0.348 ns against 0.291 (+0.057 of 0.115 allowed), spread 0.010 ns against 0.014, 116 registers against 116
    clocks: least SRAM clock advance 0.495 ns, least room to its window's edge 0.070 ns, worst hold slack at SRAM pins 0.169 ns

The idle power rose by 0.026 mW over trial f's 1.798 mW (0.028 mW over trial e's 1.796 mW for the 136.1 um2
added at idle, as the settings foresaw) and stays inside 1.83 mW. Two spreads of the four are met (``clk_core`` at
slow, 0.102 against 0.128 ns; ``clk_fab`` at fast, 0.010 against 0.014 ns) and two are 0.002 ns wider than 1.1's:
``clk_core`` at fast (0.046 ns: ``clkleaf_15``, 0.874 ns, against the latest leaves at 0.920 ns) and ``clk_fab``
at slow (0.026 ns: the copy of ``clockgate$_1`` on the new buffer, 0.802 ns, against the earliest leaves at 0.776
ns). The mean of ``clk_fab`` at slow has used 0.118 of its 0.133 ns. This layout was released at commit 0fcffbb:
it meets every target that trial f met, removes the 41 delay buffers ahead of ungated leaves that trial f listed
against P2, and narrows all four spreads. Round 9, below, closed one of the two that stayed open.

Round 9 by hand
~~~~~~~~~~~~~~~

The two spreads that the release run of h9 left 0.002 ns wide were then read leaf by leaf on the routed layout
of h9, and single moves were replayed after its list as a round 9, each routed and extracted like the others
(spread at the port registers, slow / fast, ns):

.. table:: Round 9 trials on the layout of h9

   =====  ============================================================  ===============  ===============
   Run    Round 9                                                       ``clk_core``     ``clk_fab``
   =====  ============================================================  ===============  ===============
   h10    ``clkleaf_15`` hung below its neighbour ``clkleaf_13``         0.160 / 0.045    0.026 / 0.010
   h11    ``clkleaf_15`` hung below ``clkleaf_11``                       0.161 / 0.045    0.026 / 0.010
   h12    h9's round 7 with the new buffer at the copy's place           0.160 / 0.045    0.038 / 0.014
          instead of ``clockgate$_1``'s, and h10
   h13    the parent of ``clkleaf_15`` and the parents of the early      0.183 / 0.050    0.054 / 0.024
          ``clk_fab`` leaves one size down
   h14    ``clkleaf_15`` one size up, the ``clk_fab`` parents of h13     0.102 / 0.040    0.054 / 0.024
          one size down
   h15    the parent of ``clkleaf_15`` and two ``clk_fab`` parents       0.183 / 0.050    0.054 / 0.024
          one size down
   h16    ``clkleaf_15`` up, eight early ``clk_fab`` leaves one size     0.102 / 0.040    0.038 / 0.013
          down
   h17    ``clkleaf_15`` up, six early ``clk_fab`` leaves down           0.102 / 0.040    0.037 / 0.012
   h18    ``clkleaf_15`` up, the eleven leaves of the three early        0.102 / 0.040    0.038 / 0.013
          parents down
   h19    ``clkleaf_15`` up, one early leaf of each of the three         0.102 / 0.040    0.057 / 0.022
          parents one size up (``sg13g2_buf_8``)
   h20    h19 with all six early leaves up                               0.102 / 0.040    0.057 / 0.021
   h21    h19, and two late leaves one size down                         0.102 / 0.040    0.057 / 0.022
   h22    ``clkleaf_15`` one size up alone                               0.102 / 0.040    0.026 / 0.010
   =====  ============================================================  ===============  ===============

A leaf one size up loads its parent more: ``clkleaf_15`` (one pin) came 0.015 ns later at fast and 0.038 ns later
at slow (0.889 and 2.128 ns), where one size down had brought it 0.005 ns earlier, and that closed ``clk_core`` at
fast (h14, h16 to h22). The early ``clk_fab``
leaves, which drive three and four pins, answer the other way round: one size down made them 0.011 ns earlier,
and one size up 0.031 ns earlier while their siblings came later, so neither direction brings them into the
window; their parents one size down move whole subtrees by 0.03 to 0.05 ns and took the ``clk_fab`` mean to
0.801 ns, over its 0.798 ns. The list of flow/balance_moves.txt is h9's with the round 9 of h22.

What limits the last 0.002 ns of ``clk_fab`` at slow: the moves left are coarse against it. The spread runs from
the copy of ``clockgate$_1`` on its new buffer (0.802 ns) to eight leaves of three parents at 0.776 to 0.779 ns;
a leaf's size moves it by 0.01 to 0.03 ns, in a direction set by its own load against its parent's, a parent's
size by 0.03 to 0.05 ns, and the new buffer's sizes moved its gates by 0.008 to 0.027 ns, not in the order of the
sizes, with the router deciding the rest. The search of this attempt tried a leaf one size down to make it later
and one size up to make it sooner, which the runs above show is not always the way a leaf moves. A seventh
attempt would try both sizes of every leaf, place the new buffer by search, and allow the ``clk_fab`` mean its
whole tolerance (the search keeps it within 0.9 of it, 0.785 ns at slow, where it stands at 0.783 ns).

The release run of h22
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean checkout of commit 399abc1 (the list with round 9, and the views and checksum of its
layout), with an empty build folder and home folder, 8 threads and ``--release``, took 52 minutes. Its final DEF
was that of the working build (sha256 c818b31a...), and sign-off gave ``SIGNOFF PASS karst_dly: 30 passed`` with
the record compared (21 of 21), with the figures of the run of h9 (setup +1.089 / +4.387 ns, hold +0.299 /
+0.077 ns, ``power_mw`` 29.738, hold buffers 2.25%). It ended with ``FAIL signoff: check-util check-clocks``::

    idle-power: load: standard cells 32.681 mW (registers 12.268, logic 4.640, clock tree 15.773), macros 27.489 mW, 100.0% of pins annotated
    idle-power: idle: standard cells 1.826 mW (registers 0.840, logic 0.006, clock tree 0.980), macros 0.005 mW, 100.0% of pins annotated
    clocks: slow: clk_core port registers at mean 2.126 ns against 2.127 (-0.001 of 0.206 allowed), spread 0.102 ns against 0.128, 277 registers against 277
    clocks: slow: clk_fab port registers at mean 0.783 ns against 0.665 (+0.118 of 0.133 allowed), spread 0.026 ns against 0.024, 116 registers against 116
    clocks: fast: clk_core port registers at mean 0.903 ns against 0.889 (+0.014 of 0.144 allowed), spread 0.040 ns against 0.044, 277 registers against 277
    clocks: fast: clk_fab port registers at mean 0.348 ns against 0.291 (+0.057 of 0.115 allowed), spread 0.010 ns against 0.014, 116 registers against 116
    FAIL clocks 0.495ns slow: clk_fab spread at the port registers 0.026 ns, wider than the reference's 0.024

Three of the four spreads are met; ``clk_fab`` at slow stays 0.002 ns wide. Release 2.0 is this layout.

Not run in this attempt: the power check of runs h1 to h3, h5 to h8 and h10 to h21, and a sign-off run of any run
but h9 and h22.

Trial i
-------

The seventh attempt reads the routed wires of h22 where the sixth read sizes and inputs. On sign-off's
parasitics of the release run of 399abc1 (``runs/port_leaves.tcl`` at slow) the ``clk_fab`` spread runs from
six leaves of three parents at 0.7756 to 0.7767 ns to the copy of ``clockgate$_1`` at 0.8016 ns, with
``clockgate$_2`` at 0.7962 and every other leaf at 0.789 ns or earlier. The copy and ``clockgate$_1`` hang on the
same ``port_balance_1`` (``sg13g2_buf_1``) and reach their clock pins within 1 ps of each other; they differ in
their own delay, 0.240 against 0.228 ns, because the copy's output net carries 17.3 fF against 15.1 fF. The
``sg13g2_slgcp_1`` gate comes in one size and, at slow, moves by about 5 ps for each fF on its output. The
copy's output is routed from its pin on the gate's east edge north to the furthest of its four registers, at
the top of a column 26 um tall, and back down the column, about 42 um of wire.

A new move of the balance stage, ``place``, sets a cell at a new place (and turns it about its vertical axis
if listed), has the legalizer fit it to the rows and routes its nets again, as the other moves do. It is written
by hand only, since the search times a move on the extraction before routing and cannot see a wire that is not
yet drawn. Each run below replays h22's list and one round 10 on the routed layout of trial e (4 threads), and
is read by ``make check-clocks`` on parasitics extracted as sign-off extracts them (arrival of the two gates'
registers at slow from ``runs/port_leaves.tcl`` on the same parasitics):

.. table:: Round 10 trials on the routed wires of h22 (``clk_fab`` at slow, ns)

   =====  ==============================================================  ========  ========  ======
   Run    Round 10                                                        Gate      Copy      Spread
   =====  ==============================================================  ========  ========  ======
   h22    none (the release of 399abc1)                                   0.790     0.802     0.026
   i1     the copy's lowest register onto ``clockgate$_1``                0.806     0.783     0.031
   i2     the copy moved 7.7 um west, into the next row                   0.804     0.809     0.033
   i3     five early leaves moved 8 um from their registers               0.790     0.801     0.026
   i4     the copy listed 11 um south, turned                             0.800     0.811     0.035
   i5     ``port_balance_1`` moved 11 um north, between the two gates     0.790     0.802     0.026
   i6     ``port_balance_1`` moved 19 um north                            0.796     0.807     0.032
   i7     the copy turned about its vertical axis in its place            0.798     0.802     0.026
   i8     i7, and the copy's furthest register one row nearer             0.797     0.798     0.022
   =====  ==============================================================  ========  ========  ======

What the runs show: the gates' shared input net takes both of them 1 to 1.5 ps later for each um of wire
added (i2, i4, i6), and the router and the legalizer decide how much of a listed move becomes wire: the place
that i4 listed was not free, and the legalizer put the copy back in its own row 2.9 um west of where it stood,
where its turned output came out no shorter. A register moved from one gate to the other shifts each by 16 to
19 ps (i1), more than the window leaves for both. A leaf buffer moved 8 um away from its registers came 1 to 2
ps later, and two leaves of the parent whose two leaves moved came earlier (i3). Turning the copy in its place
(i7) put its input pin 3.3 um further from the shared net, which took both gates about 8 ps later, and took
about as much off its own delay; with the top register one row nearer as well (i8), the copy came 4 ps earlier
than in h22 and ``clockgate$_1`` 7 ps later, and the two met at 0.797 and 0.798 ns. Run i8 moved two cells and
routed 8 nets again with no router violation; setup stayed at +1.089 ns at slow and hold at +0.075 ns at fast
on the stage's own extraction, and every run kept 141.5 um2 of clock buffer area at idle (no cell was added).

``make check-clocks`` on i8::

    clocks: slow: clk_core port registers at mean 2.126 ns against 2.127 (-0.001 of 0.206 allowed), spread 0.102 ns against 0.128, 277 registers against 277
    clocks: slow: clk_fab port registers at mean 0.783 ns against 0.665 (+0.118 of 0.133 allowed), spread 0.022 ns against 0.024, 116 registers against 116
    clocks: fast: clk_core port registers at mean 0.903 ns against 0.889 (+0.014 of 0.144 allowed), spread 0.040 ns against 0.044, 277 registers against 277
    clocks: fast: clk_fab port registers at mean 0.348 ns against 0.291 (+0.057 of 0.115 allowed), spread 0.010 ns against 0.014, 116 registers against 116
    clocks: least SRAM clock advance 0.495 ns, least room to its window's edge 0.070 ns, worst hold slack at SRAM pins 0.169 ns
    PASS clocks 0.495ns

The round 10 of i8 is in flow/balance_moves.txt. Not run in this attempt: the power check of any run (no cell
was added or resized), and the checks of one more run, the copy listed 7.6 um south and turned, which the
legalizer put one row north of its own place and 2.9 um west; it was routed and not extracted.

Release run of i8
~~~~~~~~~~~~~~~~~

``make signoff`` on a clean checkout of commit eb57bb0, whose balance list ends with the round 10 of i8, built
the same final DEF as i8 (sha256 d33bca58..., recorded in eco/release.sha256), gave SIGNOFF PASS (30 passed,
record 21 of 21) and every project check but ``check-util``, in 52 minutes (``release_2_0.rst``). Its
``make check-clocks`` gave the four lines of i8 above to the last digit and ``PASS clocks 0.495ns``: every mean
and every spread at the port registers is met. Setup +1.089 ns at slow and hold +0.077 ns at fast (sign-off), and
32.681 mW at full load and 1.826 mW idle (``make check-idle-power``), are those of the release run of 399abc1.
