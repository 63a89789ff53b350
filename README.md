# Karst-DLY

Karst-DLY is the receive-focus delay-table decoder of one 256-element quadrant of a volumetric ultrasound probe
ASIC. It decodes losslessly coded delay nodes from two 2048x64 SRAM banks, buffers the eight corners of each grid
cell in eight 256x64 SRAMs, and interpolates one 16-bit delay per element and focal point in four lanes, four
delays a cycle at 90 MHz. It is one flat block, `karst_dly`, on IHP SG13G2 with the approved cell list.

![Routed layout](doc/karst_dly_routed.png)

The picture is the routed layout of release 1.0, made by `make readme-picture` (flow/picture.tcl): the store
banks on the west, the four lane tiles of corner buffers in the middle, and the interpolation lanes in the east
strip.

## Release 1.0

Release 1.0 is the layout built from commit d1039f6 ("Add a script that tabulates each interface's worst
port slack from a sign-off run"). `make signoff` was run on a clean checkout of that commit, with an empty build
folder, and its sign-off step was `signoff run --release`: SIGNOFF PASS, with every project check and both
equivalence proofs passing. The run is recorded in [runs/release_1_0.rst](runs/release_1_0.rst). The RTL was
frozen at the commit "Take an unheld column first and step back one node instead of walking". Slow corner
1.08 V 125 C with maximum RC, fast 1.32 V -40 C with minimum RC, 5% OCV.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func | slack >= 0 at 11.111 ns (core), 25 ns (fabric) | +2.163 ns at slow, +4.605 ns at fast | release, sign-off slack |
| Setup, shift | slack >= 0 at 50 ns | +20.721 ns at slow | release, sign-off slack |
| Hold, func and shift | slack >= 0 | +0.045 ns at fast, +0.288 ns at slow | release, sign-off slack |
| Port budgets | as specified, from the mean clock arrival | worst port slack of each interface in the next table | release, sign-off slack and sdc |
| Die area | at most 5,464,000 um2 (goal) | 5,463,935 um2 (2,758.56 x 1,980.72 um) | release, sign-off goals |
| Outline | rectangle 1.4:1, 54% starting utilization | 2,738.40 x 1,958.04 um core, 53.9% at floorplan, 56.0% routed | `make check-util` |
| Pin edges, layers | west AHB and sequencer, east delay bus, south clocks and scan; signals Metal1 to Metal5 | 22 pins on Metal2 (south), 262 on Metal3 (west, east); supplies on TopMetal1 | `make check`, views |
| Static IR drop | 3% per rail | 0.066% VDD, 0.061% VSS (ideal supplies at the TopMetal1 pins) | release, sign-off ir |
| Power, workload | none, recorded | 52.8 mW at typical | release, sign-off power |
| Idle power | at most 15% of full load | 3.0% (routed netlist, extracted wires) | `make check-idle-power` |
| Flip-flops behind clock gates | at least 90% | 97.2% (10,118 of 10,409; 50 spare flip-flops left out) | `make check-gating` |
| Hold buffers | under 8% of cell area | 1.45% | `make check-holdbuf` |
| Approved list | zero instances outside | 0 in the synthesized netlist, 0 in the routed layout with its clock tree | `make check-cells` |
| SRAM clock advance | inside each SRAM's window (specification, SRAM clock advance) | 1.34 to 1.60 ns at slow, 0.46 to 0.62 ns at fast; least room 0.05 ns | `make check-clocks` in `make signoff`, on sign-off's parasitics |
| Spare cells | well under 1% of cell area | 50 groups, 5,897 um2, 0.46% | `make place` (spares report) |
| Focal update | 80 cycles | 80 | bench `workload` (FIGURE focal_cycles) |
| Strobe to first beat | at most 12 cycles | 9 | bench, every run (FIGURE latency_cycles) |
| Refill at a crossing | at most 24 frames (75% of 32) | 21.93 | `python3 -m model.refill` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6% lines, 99.0% branches; 28 of 30 and 20 of 20 mutants | release, sign-off coverage and mutants |
| Equivalence | routed netlist equal to the RTL | proved: RTL against synthesized (full proof with hints), synthesized against routed (sign-off equiv) | `make equiv` in `make signoff`, sign-off equiv |
| DRC, main rules | no marker, no waiver | 0 markers | release, sign-off drc |
| DRC, extra rules | no marker | 0 markers (main, front-end, well and extra decks) | separate run on the release GDS |
| DRC, density | after fill | not run: the block carries no fill, which the chip's fill step adds | - |
| LVS | clean | clean | release, sign-off lvs |
| Hand-off views | models agree with the block's sign-off | every interface within tolerance at slow and fast | `make check-views` |

Worst port slack of each interface (ns), from the release run's timing (`python3 runs/port_slack.py`, the worst
over the endpoints whose worst path starts or ends at the interface's ports):

| Interface | Mode | Slow setup | Slow hold | Fast setup | Fast hold |
|---|---|---|---|---|---|
| `seq_*` in | func | +2.856 | +0.567 | +4.605 | +0.153 |
| `seq_desc_ready` out | func | +4.880 | +0.709 | +5.406 | +0.262 |
| `dly_*` out | func | +4.096 | +0.611 | +4.769 | +0.221 |
| `ahb_*` in | func | +8.652 | +0.599 | +12.175 | +0.205 |
| `ahb_*` out | func | +12.412 | +0.492 | +12.933 | +0.160 |
| `scan_in*` in | func | +3.698 | +0.813 | +4.963 | +0.264 |
| `scan_out*` out | func | +3.389 | +0.867 | +4.967 | +0.259 |
| every input | shift | +22.902 | +0.567 | +26.425 | +0.153 |
| every output | shift | +26.112 | +0.492 | +28.092 | +0.160 |

## Status

Closed: the full RTL at `LANES` = 4, the reference model and the self-checking testbench, RTL freeze, the
constraints of `func` and `shift`, the flow from synthesis to GDS with spare cells, the SRAM clock advance inside
its window, the hand-off views and their check, and release 1.0 with SIGNOFF PASS in both modes at every corner.
The rtl check of sign-off notes that 450 of 34,169 compare points of the lane multipliers rest on random cycles.
They are covered by proof: the RTL against the synthesized netlist with the synthesis hints (`make equiv`), and
the synthesized against the routed netlist (sign-off's equiv check), both full proofs in the release run.

Open:

- Two mutants survive the sign-off draw (28 of 30 caught, 85% needed): 15, the flush synchronizer's flip-flop
  without reset, which differs only for a core reset shorter than a clock period in test mode, and 32, a bit of
  a column entry that its known flag masks whenever it is read. No test at the ports can show either (Karst-DLY
  design review, C2 and C3).
- The kit's density rules were not run, because the block carries no fill. The chip's fill step fills it and
  checks density.
- The whole sign-off run leaves out the kit's extra DRC rules, as a release over 10,000 cells does. They were run
  once on the release GDS in a run of their own.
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
| `make signoff` | the views, the sign-off command (`--release` unless `SIGNOFF_FLAGS` says otherwise), then every project check, the view check and its bad input, and the equivalence proofs of the routed netlist; fails if any fails |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make check-selftest` | each project check on a bad input, which it must refuse |

The test command is:

    make ci

It runs the model's self-test and refill figures, elaboration at `LANES` = 4, 2 and 3 (which must fail), the
sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement with its floorplan
and scan checks, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed
layout, the self-test of the project checks and the test of the corner-buffer model.

The committed hand-off views in views/ (the LEF abstract and the timing model of each corner) are written by
`make views`, and every whole sign-off run checks that they equal the ones it has just built.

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
