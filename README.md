# Karst-DLY

Karst-DLY is the receive-focus delay-table decoder of one 256-element quadrant of a volumetric ultrasound probe
ASIC. It decodes losslessly coded delay nodes from two 2048x64 SRAM banks, buffers the eight corners of each grid
cell in eight 256x64 SRAMs, and interpolates one 16-bit delay per element and focal point in four lanes, four
delays a cycle at 90 MHz. It is one flat block, `karst_dly`, on IHP SG13G2 with the approved cell list.

![Routed layout](doc/karst_dly_routed.png)

The picture is the routed layout of release 2.0, made by `make readme-picture` (flow/picture.tcl): the store
banks on the west, the four lane tiles of corner buffers in the middle, and the interpolation lanes in the east
strip.

## Release 2.0

Release 2.0 is the first all-layer revision of release 1.1. It keeps the function, ports, pin positions, outline
and abstract of 1.1 and the mean clock arrival at the port registers, so that it drops into the chip in place of
1.1, and it draws 42.7% less standard-cell power at full load (32.7 mW against 57.0 mW), by clock gates on the
rarely written register groups: the decoders' column heads and window rings and the staging-queue entries of
`corner_wr` (Karst-DLY specification, Clock gating and Release 2.0).

Release 2.0 is the layout built from commit eb57bb0 ("Views and release checksum of the 2.0 layout with round 10 of
the balance list"), and it is signed off by the release run of commit a64312e, which adds the utilization check
of a drop-in revision and changes nothing that builds the layout. That run, `make signoff` on a clean checkout of
a64312e with an empty build folder and an empty home folder, 8 threads and `signoff run --release`, gave SIGNOFF
PASS (30 checks passed, the record compared), every project check and both equivalence proofs passed, and it
ended with `PASS signoff: SIGNOFF PASS and every project check on the routed layout` after 31 minutes. Its routed DEF
has the sha256 checksum recorded in eco/release.sha256, the base of a metal revision of 2.0, and equal to that of
the earlier release run of eb57bb0, which failed only on the former utilization rule. To rebuild the layout,
check out a64312e or any later commit and run `make signoff`. The run is recorded in
[runs/release_2_0.rst](runs/release_2_0.rst), and the figures of 2.0 below are its own. Later commits change
records and documents only.

The layouts released before it differ only in the balance stage after routing: commit 399abc1 lacked the last
round of the balance list, two cells placed by hand (`clk_fab` spread at slow 0.026 ns against 1.1's 0.024),
commit 0fcffbb lacked the round before that as well (`clk_core` spread at fast 0.046 ns), and commit a7c05cd had
41 delay buffers ahead of ungated port register leaves in place of the sixth clock tree attempt's moves; check
out any of these commits and run `make signoff` to rebuild it. The releases that 2.0 revises, 1.1 and 1.0, follow.

## Release 1.1

Release 1.1 is the first metal revision of release 1.0. It adds `CTRL.MUTE`, which stops the beats of the delay
bus while lines, frames and refill run on (Karst-DLY interface, CTRL register). The change is made on 12 spare
cells of 1.0 in the metal and via layers alone: no cell is added, removed, moved or resized, 29 nets are routed
again, every other net keeps its wires, and 8 of 33 mask layers change (Metal2 to Metal5, Via1 to Via4). Its
record is [runs/eco_1_1.rst](runs/eco_1_1.rst).

Release 1.1 is the layout built from commit 98e6a6c ("Find the view check's layout in the sign-off report by its
path, since the release 1.1 report also names the 1.0 DEF"). To rebuild it, check out that commit and run
`make signoff`, which builds 1.0, applies the patches of its eco/ folder and the patch script eco/mute.tcl to
the routed 1.0 DEF, and signs off both configurations, signoff/karst_dly.toml (1.0) and
signoff/karst_dly_eco.toml (1.1). That run, on a clean checkout with an empty build folder and
`signoff run --release`, gave SIGNOFF PASS for both, with every project check passing on both layouts, in 105
minutes. It is recorded in [runs/release_1_1.rst](runs/release_1_1.rst), and the figures of 1.1 below are its own.

## Release 1.0

Release 1.0, the base that 1.1 revises, is the layout built from commit d1039f6 ("Add a script that tabulates
each interface's worst port slack from a sign-off run"). To rebuild it, check out that commit and run
`make signoff`, which gave SIGNOFF PASS, with every project check and both equivalence proofs passing
([runs/release_1_0.rst](runs/release_1_0.rst)). The RTL was frozen at the commit "Take an unheld column first
and step back one node instead of walking". Slow corner 1.08 V 125 C with maximum RC, fast 1.32 V -40 C with
minimum RC, 5% OCV.

## Targets and results

The figures of release 2.0 are from its release run of commit a64312e ([runs/release_2_0.rst](runs/release_2_0.rst)),
both the sign-off rows and the project checks. The figures of 1.1 are from its release run and its power
measurement ([runs/power_1_1.rst](runs/power_1_1.rst)); those of 1.0 are in
[runs/release_1_0.rst](runs/release_1_0.rst). No target of release 2.0 is missed.

| Target | Limit | Release 2.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Setup, func | slack >= 0 at 11.111 ns (core), 25 ns (fabric) | +1.089 ns at slow, +4.387 ns at fast | +2.163 ns, +4.404 ns | sign-off slack |
| Setup, shift | slack >= 0 at 50 ns | +22.592 ns at slow | +20.721 ns | sign-off slack |
| Hold, func and shift | slack >= 0; 2.0: at least +0.045 ns at fast | +0.077 ns at fast, +0.299 ns at slow | +0.045 ns, +0.288 ns | sign-off slack |
| Port budgets | as specified, from the mean clock arrival | worst port slack of each interface in the next table | see runs/release_1_1.rst | sign-off slack and sdc |
| Die area | at most 5,464,000 um2 (goal) | 5,463,935 um2 (2,758.56 x 1,980.72 um) | the same | sign-off goals |
| Outline | rectangle 1.4:1, 54% starting utilization, fixed at RTL freeze (53.9%); a drop-in revision keeps the frozen outline at most 55% full | the frozen outline (die of the 1.1 abstract, 2,738.40 x 1,958.04 um core); 51.7% at floorplan, 54.7% routed | 53.9% at floorplan (the freeze), 56.0% routed | `make check-util` |
| Pin edges, layers | west AHB and sequencer, east delay bus, south clocks and scan; signals Metal1 to Metal5 | every signal pin placed from the 1.1 abstract: 22 on Metal2 (south), 262 on Metal3 (west, east); supplies on TopMetal1 | the same | `make check`, views |
| Abstract | 2.0: equal to 1.1's | equal in all 286 pins and 361 shapes; antenna figures of the pins differ | equal to 1.0's | `make check-abstract` |
| Static IR drop | 3% per rail | 0.073% `VDD`, 0.057% `VSS` | 0.066%, 0.061% | sign-off ir |
| Power, workload | none, recorded | 29.7 mW at typical | 52.8 mW | sign-off power |
| Standard-cell power, full-load window | 2.0: at most 45.6 mW (80% of 1.1's) | 32.681 mW (57.3% of 1.1's) | 57.020 mW | `make check-idle-power` |
| Standard-cell power, idle window | at most 15% of full load; 2.0: at most 1.83 mW | 1.826 mW, 5.6% | 1.740 mW, 3.1% | `make check-idle-power` |
| Flip-flops behind clock gates | at least 90% | 97.2% (10,118 of 10,410; 49 spare flip-flops left out) | 97.2% | `make check-gating` |
| Hold buffers | under 8% of cell area; 2.0: at most 3% | 2.25% (3,574 buffers) | 1.45% | `make check-holdbuf` |
| Approved list | zero instances outside | 0 in the synthesized netlist, 0 in the routed layout with its clock tree | the same | `make check-cells` |
| Clock arrival at the port registers, mean | 2.0: within 0.1 ns plus 5% of 1.1's, each clock and corner | `clk_core` -0.001 ns at slow, +0.014 ns at fast; `clk_fab` +0.118 ns of 0.133, +0.057 ns of 0.115 | 2.127, 0.889, 0.665, 0.291 ns | `make check-clocks`, sign-off's parasitics |
| Clock arrival at the port registers, spread | 2.0: no wider than 1.1's | `clk_core` 0.102 ns at slow, 0.040 ns at fast; `clk_fab` 0.022 ns at slow, 0.010 ns at fast | 0.128, 0.044, 0.024, 0.014 ns | `make check-clocks`, sign-off's parasitics |
| Gated against ungated registers | 2.0: same depth on each branch | within 0.050 ns at slow and 0.013 ns at fast (bounds 0.108, 0.045) | - | `make check-clocks` |
| SRAM clock advance | inside each SRAM's window; 2.0: room at least 1.1's 0.05 ns | least advance 0.495 ns, least room 0.070 ns, hold at SRAM pins 0.169 ns or more | least room 0.05 ns | `make check-clocks`, sign-off's parasitics |
| Clock slew | at most 150 ps; 2.0: leaves for about 125 ps at typical | 106.9 ps at typical, 0 of 10,410 pins over | passed | sign-off clocks |
| Scan chains | every chain shifts | 7 on `clk_core` (1,463 to 1,466), 1 of 160 on `clk_fab` | chain 3 of 1,464 | `make check-scan` |
| Reset | no control output unknown after reset | 0 on the RTL and the routed netlist | 0 | `make check-fourstate` |
| Spare cells | well under 1% of cell area | 49 groups, 5,779 um2, 0.52% of the placed cell area, none used | 50 groups, 0.46%, 12 cells used | flow spares report |
| Focal update | 80 cycles | 80 | 80 | bench `workload` (FIGURE focal_cycles) |
| Strobe to first beat | at most 12 cycles | 9 | 9 | bench, every run (FIGURE latency_cycles) |
| Refill at a crossing | at most 24 frames (75% of 32) | 21.93 | 21.93 | `python3 -m model.refill` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6% lines, 99.0% branches; 28 of 30 and 20 of 20 mutants | 99.6%, 99.0%; 29 of 30, 20 of 20 | sign-off coverage and mutants |
| Equivalence, routed netlist | routed netlist equal to the RTL | proved: RTL against its synthesis (with hints), that synthesis against the routed netlist register by register, gate copies allowed | proved the same way | `make equiv`, sign-off equiv |
| Equivalence, 2.0 RTL to 1.1 RTL | 2.0: registers by name, each gate as its register's enable | equal, 33,519 of 33,519 compare points | - | `make equiv-release` |
| DRC, main rules | no marker, no waiver | 0 markers | 0 markers | sign-off drc |
| DRC, extra rules | no marker | 0 markers, 862 rules, on the GDS of the release run in a run of its own (`--only drc`, 33 minutes) | 0 markers, in a separate run | separate run (runs/release_2_0.rst) |
| DRC, density | after fill | not run: the block carries no fill, which the chip's fill step adds | not run | - |
| LVS | clean | clean | clean | sign-off lvs |
| Hand-off views | models agree with the block's sign-off | slow and fast within tolerance; committed models equal the rebuilt ones | the same | `make check-views`, sign-off rebuilt |

Worst port slack of each interface in release 2.0 (ns), from the timing of its release run
(`python3 runs/port_slack.py` on its sign-off folder, the worst over the endpoints whose worst path starts or ends
at the interface's ports). Those of 1.1 are in runs/release_1_1.rst.

| Interface | Mode | Slow setup | Slow hold | Fast setup | Fast hold |
|---|---|---|---|---|---|
| `seq_*` in | func | +2.093 | +0.473 | +4.387 | +0.123 |
| `seq_desc_ready` out | func | +4.752 | +0.797 | +5.374 | +0.284 |
| `dly_*` out | func | +4.106 | +0.457 | +4.755 | +0.201 |
| `ahb_*` in | func | +8.342 | +0.416 | +12.098 | +0.135 |
| `ahb_*` out | func | +12.321 | +0.554 | +12.894 | +0.190 |
| `scan_in*` in | func | +3.842 | +0.632 | +5.009 | +0.252 |
| `scan_out*` out | func | +3.737 | +0.867 | +5.041 | +0.280 |
| every input | shift | +22.592 | +0.416 | +26.348 | +0.123 |
| every output | shift | +26.460 | +0.457 | +27.764 | +0.190 |

## Status

Closed: the full RTL at `LANES` = 4, the reference model and the self-checking testbench, RTL freeze, the
constraints of `func` and `shift`, the flow from synthesis to GDS with spare cells, the hand-off views and their
check, release 1.0 and release 1.1 (both SIGNOFF PASS with every project check), and of release 2.0: the power
measurement of 1.1, the fine clock gates in the RTL and their proof against the 1.1 RTL, the clock tree with
gates at the leaves and no delay buffer on an ungated branch, the balance stage after routing on sign-off's
parasitics, SIGNOFF PASS with `--release` in both modes at every corner, the power targets (32.681 mW at full
load against 45.6 mW allowed, 1.826 mW idle against 1.83 mW), the hold targets (+0.077 ns at fast, 2.25% hold
buffers), the mean clock arrival and all four spreads at the port registers, the SRAM clock advance, the abstract
equal to 1.1's, the hand-off views, and the frozen outline at 51.7% starting utilization (at most 55% for a
drop-in revision, 53.9% at RTL freeze). Release 2.0 is signed off: `make signoff` passes on a clean checkout of
a64312e. The rtl check of sign-off notes that 449 of 34,172 compare points of the lane multipliers rest on random
cycles; `make equiv` proves them in each release.

The spread of the clock arrival at the port registers was met at the seventh attempt
([runs/clock_tree_2_0.rst](runs/clock_tree_2_0.rst), Trial i): `clk_fab` at slow came to 0.022 ns against 1.1's
0.024 once the copy of one `clk_fab` gate was turned in its row and its furthest register moved one row nearer,
on the routed wires of the sixth attempt.

`make ci` runs its function steps and its layout steps in two lanes side by side, and the check self-test starts
its two power simulations at once beside its other bad inputs. On a clean clone of a64312e with an empty home
folder and 6 threads, beside the release run, it passed 12 of 12 in 905 s (15 minutes); on a clean clone of
1942e70 with 8 threads, beside a DRC run on one core, 12 of 12 in 901 s.

Open (release 2.0), none of which fails `make signoff`:

- The balance list holds three rounds written by hand (the buffer of the two early `clk_fab` gates, `clkleaf_15`
  one size up, and the copy of a `clk_fab` gate turned in its row with one of its registers moved one row
  nearer), among rounds that the search found; the list says which, and the stage replays them like the others.
  The last round moves two placed cells after routing; the search cannot find such a move, since it times a
  move before the wire is drawn.
- Two mutants survive the sign-off draw of release 2.0 (28 of 30 caught, 85% needed): 15, the flush
  synchronizer's flip-flop without reset, which differs only for a core reset shorter than a clock period in test
  mode, and 32, a stuck bit in the logic of `u_resid_dec1.entry_previous` that no port can show (Karst-DLY
  design review, C2 and C3), as in release 1.0.
- The bad input of `make equiv-release-selftest` (a staging-queue gate on the wrong entry's load) ends without an
  answer (exit 2) rather than a counterexample. The target accepts that only with points that differ and the
  spoiled gate named in the report (tool notes, Equivalence). `make equiv-release` is not part of `make signoff`
  or CI.
- The worst setup path at slow has 1.089 ns of slack against 2.163 ns in 1.1. It runs from a corner-buffer
  capture register, clocked late behind the SRAM advance buffers of `u_cg_buf`, into a lane register clocked
  earlier, and its launch register drives its load unbuffered (runs/signoff_2_0.rst, on the layout of a7c05cd).
  It meets the period; nothing was changed for it.
- The kit's density rules were not run, because the block carries no fill. The chip's fill step fills it and
  checks density.
- The whole sign-off runs leave out the kit's extra DRC rules, as a release over 10,000 cells does; they are run
  on the GDS of each release in a run of their own.
- The cell count (46,932 in 2.0, 54,671 at RTL freeze) is above the plan's estimate of 32,000, because of the
  decoders' column heads and the staging queues (Karst-DLY specification, Area and outline).

## Building

Every result is rebuilt from the committed files by make, into `build/`:

| Target | What it does |
|---|---|
| `make ci` | the CI steps (tests/ci.tcl), also the test command of this repository |
| `make place` | synthesis, floorplan, power grid, placement with scan chains and spare cells |
| `make finish` | clock tree, routing, the balance stage (`make balance`: clock slew and the port register leaves, replaying flow/balance_moves.txt on sign-off's extraction), final DEF, netlist and GDS |
| `make balance-search` | the search that writes flow/balance_moves.txt for a new routed layout (`BALANCE_FROM`: go on from a list's rounds) |
| `make views` | hand-off views: GDS, LEF abstract, timing model and SPEF of each corner, netlist, SDC |
| `make eco ECO_PATCH=...` | a metal patch script on the routed database of the release, checked against the checksum in eco/release.sha256; `eco-finish`, `eco-views` and `eco-leaf` build the revised layout, its views and its clock-leaf report |
| `make signoff` | the views, the sign-off command (`--release` unless `SIGNOFF_FLAGS` says otherwise), then every project check, the view and abstract checks with their bad inputs and the equivalence proofs of the routed netlist; fails if any fails |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make check-selftest` | each project check on a bad input, which it must refuse |
| `make power-groups` | power by unit, clock gate and clock-tree level, from the activity of `make check-idle-power` |
| `make equiv-release` | the RTL proved equal to the RTL of release 1.1, register by register (`equiv-release-selftest`: its bad input) |

The test command is:

    make ci

It runs, in two lanes side by side, the model's self-test and refill figures, elaboration at `LANES` = 4, 2 and
3 (which must fail), the sign-off function checks (lock, design, bench, coverage, mutants) and the test of the
corner-buffer model in one, and the flow through placement with its floorplan and scan checks, the equivalence
check of the placed netlist against the RTL, the early sign-off on the placed layout and the self-test of the
project checks (which builds the layout to GDS) in the other.

The committed hand-off views in views/ (the LEF abstract and the timing model of each corner) are those of
release 2.0, written by `make views`; a whole sign-off run checks that the timing models equal the ones it has
just built. Those of release 1.1 are in views/1.1/, and its abstract is the reference of `make check-abstract`
and of the pin positions that the floorplan takes.

## Tools

The project needs the sign-off command `signoff`, which is the only sign-off, together with the kit IHP SG13G2 in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3. The tools that synthesize, lay out, simulate and prove
equivalence, with their versions and the step each runs, are listed in the [tool notes](tools/README.rst).

## Documents

- [Karst-DLY specification](doc/specification.rst): function, formats, timing of a line, clocking, floorplan
  and budgets.
- [Karst-DLY interface](doc/interface.rst): ports, registers and the behaviour at every port.
- [Karst-DLY design review](doc/design_review.rst): findings of the plan review and of the sign-off runs, and
  the runs that cover them.
- [Karst-DLY integration notes](doc/integration.rst): what chip integration needs.
- [runs/](runs/): the table of runs and the records of the runs that decided something.
