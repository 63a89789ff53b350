# Karst-DLY

Karst-DLY is the receive-focus delay-table decoder of one 256-element quadrant of a volumetric ultrasound probe
ASIC. It decodes losslessly coded delay nodes from two 2048x64 SRAM banks, buffers the eight corners of each grid
cell in eight 256x64 SRAMs, and interpolates one 16-bit delay per element and focal point in four lanes, four
delays a cycle at 90 MHz. It is one flat block, `karst_dly`, on IHP SG13G2 with the approved cell list.

![Routed layout](doc/karst_dly_routed.png)

The picture is the routed layout of the run below, made by `make readme-picture` (flow/picture.tcl): the store
banks on the west, the four lane tiles of corner buffers in the middle, and the interpolation lanes in the east
strip.

## Targets and results

Figures from the whole sign-off run at RTL freeze (runs/rtl_freeze_signoff.rst, SIGNOFF PASS) and the project
checks on the same layout, built from the commit "Freeze the outline and end every scan chain on a flip-flop that
reset clears". The RTL was frozen at the commit "Take an unheld column first and step back one node instead of
walking". Slow corner 1.08 V 125 C, fast 1.32 V -40 C, 5% OCV.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func and shift, slow | slack >= 0 at 11.111 ns (core), 25 ns (fabric), 50 ns (shift) | +1.935 ns func, +20.088 ns shift (slow) | whole sign-off, slack |
| Hold, func and shift, slow and fast | slack >= 0 | +0.051 ns at fast, +0.199 ns at slow | whole sign-off, slack |
| I/O budgets (5.0 ns in, 5.6 ns out, AHB 10/11 ns) | as specified, from the mean clock arrival | met | whole sign-off, sdc and slack |
| Outline | rectangle 1.4:1, 54% starting utilization | 2738.40 x 1958.04 um core, 53.9% at floorplan, 55.8% routed | `make check-util` |
| Pin edges, layers | west AHB and sequencer, east delay bus, south clocks and scan; signals Metal1 to Metal5 | met | `make check`, whole sign-off routing |
| Static IR drop | 3% per rail | 0.087% (VDD) | whole sign-off, ir |
| Idle power | at most 15% of full load | 2.8% (routed netlist, extracted wires) | `make check-idle-power` |
| Flip-flops behind clock gates | at least 90% | 97.2% | `make check-gating` |
| Hold buffers | under 8% of cell area | 1.31% | `make check-holdbuf` |
| Approved list | zero instances outside | 0 in netlist, clock tree and routed layout | `make check-cells` |
| Focal update | 80 cycles | 80 | bench `workload` (FIGURE focal_cycles) |
| Strobe to first beat | at most 12 cycles | 9 | bench, every run (FIGURE latency_cycles) |
| Refill at a crossing | at most 24 frames (75% of 32) | 21.93 | `python3 -m model.refill` |
| DRC, LVS | no marker, no waiver | clean, main and extra rules | whole sign-off, drc and lvs; extra rules in runs/rtl_freeze_signoff.rst |

## Status

Closed: the full RTL at `LANES` = 4, the reference model and the self-checking testbench (nine runs, coverage
and mutants pass), RTL freeze, constraints for `func` and `shift`, the flow from synthesis to GDS, and the whole
sign-off in both modes at every corner, which gave SIGNOFF PASS (run record in runs/).

Open:

- The whole sign-off run sets `[decks] extra_rules = false`, which the sign-off command allows above 10,000
  cells. The extra rules were run once on the same GDS, with a copy of the configuration that sets them (DRC
  alone, 71 minutes): no marker. The kit's density rules were not run.
- The SRAM clock advance is 0.83 ns at slow in the top lane tile, below the specification's 1.0 ns. Hold at every
  SRAM pin is met at both corners.
- The equivalence of the routed netlist with the RTL (sign-off's rtl check) rests on 20,000 random cycles for
  450 of 34,169 compare points, in the lanes' multipliers. The rest is proved.
- Hold at the fast corner is met by 51 ps, on a scan input.
- The cell count (54,671 at RTL freeze) is well above the plan's estimate of 32,000, because of the decoders'
  column heads and the staging queues (Karst-DLY specification, Area and outline).

## Building

Every result is rebuilt from the committed files by make, into `build/`:

| Target | What it does |
|---|---|
| `make ci` | the CI steps (tests/ci.tcl), also the test command of this repository |
| `make place` | synthesis, floorplan, power grid, placement with scan chains |
| `make finish` | clock tree, routing, final DEF, netlist and GDS |
| `make views` | hand-off views: LEF abstract, timing model and SPEF of each corner, netlist, GDS, SDC |
| `make signoff` | the whole sign-off run |
| `make checks` | the project's own checks of the targets that sign-off does not measure |

The test command is:

    make ci

It runs the model's self-test and refill figures, elaboration at `LANES` = 4, 2 and 3 (which must fail), the
sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement with its floorplan
and scan checks, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed
layout, and the self-test of the project checks.

## Tools

The project needs the sign-off command `signoff`, which is the only sign-off, together with the kit IHP SG13G2 in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3. The tools that synthesize, lay out, simulate and prove
equivalence, with their versions and the step each runs, are listed in the [tool notes](tools/README.rst).

## Documents

- [Karst-DLY specification](doc/specification.rst): function, formats, timing of a line, clocking, floorplan
  and budgets.
- [Karst-DLY interface](doc/interface.rst): ports, registers and the behaviour at every port.
- [Karst-DLY design review](doc/design_review.rst): findings of the plan review and the runs that cover them.
- [Karst-DLY integration notes](doc/integration.rst): what chip integration needs.
- [runs/](runs/): the table of runs and the records of the runs that decided something.
