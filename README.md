# Karst-DLY

Karst-DLY is the receive-focus delay-table decoder of one 256-element quadrant of a volumetric ultrasound probe
ASIC. It decodes losslessly coded delay nodes from two 2048x64 SRAM banks, buffers the eight corners of each grid
cell in eight 256x64 SRAMs, and interpolates one 16-bit delay per element and focal point in four lanes, four
delays a cycle at 90 MHz. It is one flat block, `karst_dly`, on IHP SG13G2 with the approved cell list.

![Routed layout](doc/karst_dly_routed.png)

The picture is the routed layout of release 1.1, made by `make readme-picture` (flow/picture.tcl): the store
banks on the west, the four lane tiles of corner buffers in the middle, and the interpolation lanes in the east
strip.

## Release 2.0, in progress

Release 2.0 is the first all-layer revision of release 1.1. It keeps the function, ports, pin positions,
outline and clock arrival of 1.1 and aims at 20% less standard-cell power at full load, by clock gates on the
rarely written register groups. The sources on main are those of 1.1: the `CTRL.MUTE` change is folded into
rtl/, tb/ and model/, and the ECO configuration and patches of 1.1 have left main. The ECO stage
(flow/eco.tcl, `make eco ECO_PATCH=...`) stays for a metal revision of 2.0, whose base checksum is recorded at
its release. Until then the figures below are those of release 1.1.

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
minutes. It is recorded in [runs/release_1_1.rst](runs/release_1_1.rst), and the figures below are its own.

## Release 1.0

Release 1.0, the base that 1.1 revises, is the layout built from commit d1039f6 ("Add a script that tabulates
each interface's worst port slack from a sign-off run"). To rebuild it, check out that commit and run
`make signoff`, which gave SIGNOFF PASS, with every project check and both equivalence proofs passing
([runs/release_1_0.rst](runs/release_1_0.rst)). The RTL was frozen at the commit "Take an unheld column first
and step back one node instead of walking". Slow corner 1.08 V 125 C with maximum RC, fast 1.32 V -40 C with
minimum RC, 5% OCV.

## Targets and results

The figures of release 1.1 are from its release run, and those of 1.0 from the release run of 1.0.

| Target | Limit | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Setup, func | slack >= 0 at 11.111 ns (core), 25 ns (fabric) | +2.163 ns at slow, +4.404 ns at fast | +2.163 ns, +4.605 ns | sign-off slack |
| Setup, shift | slack >= 0 at 50 ns | +20.721 ns at slow | +20.721 ns | sign-off slack |
| Hold, func and shift | slack >= 0 | +0.045 ns at fast, +0.288 ns at slow | +0.045 ns, +0.288 ns | sign-off slack |
| Port budgets | as specified, from the mean clock arrival | worst port slack of each interface in the next table | as 1.1 but `seq_*` setup at slow +2.856 ns | sign-off slack and sdc |
| Die area | at most 5,464,000 um2 (goal) | 5,463,935 um2 (2,758.56 x 1,980.72 um) | the same | sign-off goals |
| Outline | rectangle 1.4:1, 54% starting utilization | 2,738.40 x 1,958.04 um core, 53.9% at floorplan, 56.0% routed | the same | `make check-util` |
| Pin edges, layers | west AHB and sequencer, east delay bus, south clocks and scan; signals Metal1 to Metal5 | 22 pins on Metal2 (south), 262 on Metal3 (west, east); supplies on TopMetal1; abstract equal to 1.0's | the same | `make check`, views |
| Metal-only revision | no cell added, removed, moved or resized; only the changed nets rerouted | 0, 0, 0, 0 cells; 29 nets rerouted, 0 others; 8 of 33 mask layers changed, all metal and via | - | sign-off frozen and goals, `make check-gds-compare` |
| Static IR drop | 3% per rail | 0.066% VDD, 0.061% VSS (ideal supplies at the TopMetal1 pins) | the same | sign-off ir |
| Power, workload | none, recorded | 52.8 mW at typical | 52.8 mW | sign-off power |
| Idle power | at most 15% of full load | 3.1% (routed netlist, extracted wires, `MUTE` clear) | 3.0% | `make check-idle-power` |
| Flip-flops behind clock gates | at least 90% | 97.2% (10,118 of 10,410; 49 spare flip-flops left out) | 97.2% (10,118 of 10,409) | `make check-gating` |
| Hold buffers | under 8% of cell area | 1.45% | 1.45% | `make check-holdbuf` |
| Approved list | zero instances outside | 0 in the synthesized netlist, 0 in the routed layout with its clock tree | the same | `make check-cells` |
| SRAM clock advance | inside each SRAM's window (specification, SRAM clock advance) | 1.34 to 1.60 ns at slow, 0.46 to 0.62 ns at fast; least room 0.05 ns | the same | `make check-clocks` on sign-off's parasitics |
| Scan chains | every chain shifts | 7 on `clk_core` (chain 3 with the `MUTE` flip-flop, 1,464), 1 of 160 on `clk_fab` | chain 3 1,463 | `make check-scan` |
| Spare cells | well under 1% of cell area | 50 groups, 5,897 um2, 0.46%; 12 cells used by 1.1 | 50 groups, none used | eco and spares reports |
| Focal update | 80 cycles | 80 | 80 | bench `workload` (FIGURE focal_cycles) |
| Strobe to first beat | at most 12 cycles | 9, over the unmuted lines | 9 | bench, every run (FIGURE latency_cycles) |
| Refill at a crossing | at most 24 frames (75% of 32) | 21.93 | 21.93 | `python3 -m model.refill` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6% lines, 99.0% branches; 29 of 30 and 20 of 20 mutants | 99.6%, 99.0%; 28 of 30, 20 of 20 | sign-off coverage and mutants |
| Equivalence | routed netlist equal to the RTL | proved: patched RTL against its synthesis (full proof with hints), that synthesis against the routed netlist (sign-off equiv and `make equiv`) | proved the same way | `make equiv`, sign-off equiv |
| DRC, main rules | no marker, no waiver | 0 markers | 0 markers | sign-off drc |
| DRC, extra rules | no marker | 0 markers, in a separate run | 0 markers, in a separate run | separate run |
| DRC, density | after fill | not run: the block carries no fill, which the chip's fill step adds | not run | - |
| LVS | clean | clean | clean | sign-off lvs |
| Hand-off views | models agree with the block's sign-off | every interface within tolerance at slow and fast | the same | `make check-views` |

Worst port slack of each interface in release 1.1 (ns), from its release run's timing (`python3 runs/port_slack.py`,
the worst over the endpoints whose worst path starts or ends at the interface's ports). The `seq_*` inputs lost
0.6 ns of setup at slow to the new path from `seq_desc_valid` through the `CTRL` write enable into the `MUTE`
flip-flop.

| Interface | Mode | Slow setup | Slow hold | Fast setup | Fast hold |
|---|---|---|---|---|---|
| `seq_*` in | func | +2.257 | +0.571 | +4.404 | +0.150 |
| `seq_desc_ready` out | func | +4.875 | +0.705 | +5.408 | +0.264 |
| `dly_*` out | func | +4.087 | +0.606 | +4.770 | +0.223 |
| `ahb_*` in | func | +8.652 | +0.599 | +12.175 | +0.205 |
| `ahb_*` out | func | +12.412 | +0.492 | +12.933 | +0.160 |
| `scan_in*` in | func | +3.702 | +0.813 | +4.961 | +0.261 |
| `scan_out*` out | func | +3.384 | +0.862 | +4.969 | +0.262 |
| every input | shift | +22.902 | +0.571 | +26.425 | +0.150 |
| every output | shift | +26.107 | +0.492 | +27.692 | +0.160 |

## Status

Closed: the full RTL at `LANES` = 4, the reference model and the self-checking testbench, RTL freeze, the
constraints of `func` and `shift`, the flow from synthesis to GDS with spare cells, the hand-off views and their
check, release 1.0, and release 1.1 with `CTRL.MUTE` as a metal-only revision on the spare cells, both with
SIGNOFF PASS in both modes at every corner. The rtl check of sign-off notes that 450 of 34,172 compare points of
the lane multipliers rest on random cycles. They are covered by proof in both releases: the RTL against the
synthesized netlist with the synthesis hints (`make equiv`), and the synthesized against the routed netlist
(sign-off's equiv check and `make equiv`).

The plan takes the cells of the `MUTE` register from the west strip, where it puts `table_ctrl`. In the 1.0
layout the registers of `table_ctrl` lie in the store channel, 560 um from the nearest west-strip spare group, so
the patch takes the store-channel groups beside `load_lock`, which keeps the new nets short as the plan intends
(Karst-DLY design review, E3).

Open:

- One mutant survives the sign-off draw of release 1.1 (29 of 30 caught, 85% needed): 15, the flush
  synchronizer's flip-flop without reset, which differs only for a core reset shorter than a clock period in test
  mode. No test at the ports can show it (Karst-DLY design review, C2). In release 1.0 mutant 32 survived as
  well (C3); the 1.1 draw set it aside by rule.
- The kit's density rules were not run, because the block carries no fill. The chip's fill step fills it and
  checks density.
- The whole sign-off runs leave out the kit's extra DRC rules, as a release over 10,000 cells does. They were run
  in runs of their own on the GDS of each release, with 0 markers (runs/release_1_1.rst, Extra DRC rules).
- The cell count (54,671 at RTL freeze) is well above the plan's estimate of 32,000, because of the decoders'
  column heads and the staging queues (Karst-DLY specification, Area and outline).

## Building

Every result is rebuilt from the committed files by make, into `build/`:

| Target | What it does |
|---|---|
| `make ci` | the CI steps (tests/ci.tcl), also the test command of this repository |
| `make place` | synthesis, floorplan, power grid, placement with scan chains and spare cells |
| `make finish` | clock tree, routing, final DEF, netlist and GDS |
| `make views` | hand-off views: GDS, LEF abstract, timing model and SPEF of each corner, netlist, SDC |
| `make eco ECO_PATCH=...` | a metal patch script on the routed database of the release, checked against its recorded checksum; `eco-finish`, `eco-views` and `eco-leaf` build the revised layout, its views and its clock-leaf report |
| `make signoff` | the views, the sign-off command (`--release` unless `SIGNOFF_FLAGS` says otherwise), then every project check, the view check and its bad input and the equivalence proofs of the routed netlist; fails if any fails |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make check-selftest` | each project check on a bad input, which it must refuse |

The test command is:

    make ci

It runs the model's self-test and refill figures, elaboration at `LANES` = 4, 2 and 3 (which must fail), the
sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement with its floorplan
and scan checks, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed
layout, the self-test of the project checks and the test of the corner-buffer model.

The committed hand-off views in views/ (the LEF abstract and the timing model of each corner) are those of
release 1.0, written by `make views`, and those of release 1.1 are in views/1.1/, written by `make eco-views` at
commit 98e6a6c, whose abstract equals that of 1.0. A whole sign-off run checks that the views in views/ equal
the ones it has just built, so until the 2.0 views are committed it fails that item on the 1.1 function.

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
