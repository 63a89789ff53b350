Release 3.0 timing at 8.333 ns
==============================

Release 3.0 runs the core clock at 8.333 ns with 0.25 ns of setup uncertainty. The plan of the speed grade took
the worst setup slack of each path class from the release run of 2.0 at 11.111 ns, took 2.778 ns of period and
0.083 ns of uncertainty off each, and found six classes short, by 0.27 to 1.6 ns. This record measures the same
classes on the 2.0 sources synthesized and placed for 8.333 ns, and then on the routed layout once the store read
takes two cycles.

Runs
----

Run 59 synthesizes and places the RTL of release 2.0 unchanged with the functional constraints at 8.333 ns (commit
119f4df, ``make place`` with 8 threads). Run 60 is the first full layout of the store read every other cycle
(commit ee65f11, the same RTL but for ``node_store``, ``resid_dec`` and the multicycle path): ``make route`` with 8
threads and the route stage's own extraction. Both classes lists come from ``runs/path_classes.tcl``, which groups
the endpoints below a bound by their start and end register groups and prints each group's worst slack with the
cell count and logic depth (cells that are not buffers or inverters) of its worst path. At placement the clocks are
ideal and the wires estimated, so the store read has no SRAM clock advance there.

.. table:: Worst setup slack at slow by path class (ns)

   =====================================================  ===========  ====================  ====================
   Path class (worst endpoint group)                      Plan         Run 59, placement     Run 60, routed
   =====================================================  ===========  ====================  ====================
   store read, ``A_DOUT`` to the capture register         -0.44        -1.734 (2 cells)      two cycles, not
                                                                                             short
   interpolation x level, ``near_capture`` or             -1.3 to      +0.113 (34 cells,     +0.698 (35 cells,
   ``weight_x_q`` to ``near_*``/``far_*``                 -1.6         depth 30)             depth 33)
   interpolation y and z levels                           -1.3 to      +0.315 (34, 33)       +0.879 (35, 33)
                                                          -1.6
   descriptor input ``seq_desc_valid`` to                 -0.36 to     +0.161 (11, 10)       +0.717 (14, 4) to
   ``table_ctrl.load_lock`` and the track registers       -0.60                              ``u_track.step``
   symbol loop, ``u_window.read_select`` to itself        -0.61        +0.391 (33, 28)       +0.836 (32, 28)
   ``line_seq`` walk, ``started`` to ``walk_position``    -0.64        +0.564 (30, 25)       +1.054 (33, 26)
   decoder prediction, ``value_head`` to ``heads``        -0.27        +0.799 (37, 34)       +1.174 (34, 30)
   scan input in functional mode, ``scan_in`` to a        not listed   -0.236 (6 cells, 1)   +0.796 (11, 1)
   chain's first flip-flop
   =====================================================  ===========  ====================  ====================

Synthesis for 8.333 ns, rather than 11.111 ns, builds the arithmetic and the wide selects of every class but the
store read faster, so the plan's table, which subtracted the period from the slack of logic built for 90 MHz,
does not hold: at placement every class but the store read is positive with ideal clocks, and after routing every
class keeps at least +0.698 ns. The scan input class is the first flip-flop of a chain stitched by place, reached
by a string of small inverters before repair; the clock tree stage's repair takes it to +0.796 ns. No other class
is below zero in either run.

The store read is short by 1.734 ns at placement because the macro's clock to data out is about 9.5 ns with the
derate. It is made a read every other cycle (specification, Release 3.0), after which no path from ``A_DOUT`` is
short: the word goes straight into the registers that take it two cycles after the access edge.

Because every class meets timing after routing with the RTL of 2.0, the lanes, the symbol loop, the walk, the
prediction and the descriptor input keep their 2.0 RTL. A faster lerp would move the worst slack by at most
0.019 ns, since the descriptor input class follows at +0.717 ns.

.. table:: Flow figures of run 60 (flow's own estimates and extraction)

   ================================  ==========================
   Stage                             Setup / hold (ns)
   ================================  ==========================
   Placement                         +0.137 slow, ideal clocks
   Clock tree, after repair          +0.573 / +0.168 slow, +1.758 / +0.080 fast
   Global route                      +0.593 / -0.072 slow, +1.996 / -0.147 fast
   Routed and extracted              +0.698 / +0.260 slow, +1.908 / +0.083 fast
   ================================  ==========================

Synthesis of run 60 gives 46,701 cells, 10,280 of them registers, against 46,880 and 10,410 in run 59: the 128
store capture flip-flops and the two bank select delays are gone. Global routing ends with no overflow (15.97% of the
tracks used, the tightest area at 91% of what detailed routing can fill), and detailed routing leaves 0
violations. 594 hold buffers take 0.40% of the cell area after the clock tree.

Not run here: sign-off. The clock check on the routed layout of run 60 (``make check-clocks`` with its own
extraction) passed with the least SRAM advance 0.592 ns and the least room to a window edge 0.196 ns.
