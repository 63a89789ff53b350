# Karst-DLY

Karst-DLY is the receive-focus delay-table decoder of one 256-element quadrant of a volumetric ultrasound probe
ASIC. It decodes losslessly coded delay nodes from two 2048x64 SRAM banks, buffers the eight corners of each grid
cell in eight 256x64 SRAMs, and interpolates one 16-bit delay per element and focal point in four lanes, four
delays a cycle at 120 MHz (release 3.0) or 90 MHz (release 2.0). It is one flat block, `karst_dly`, on IHP SG13G2
with the approved cell list.

![Routed layout](doc/karst_dly_routed.png)

The picture is the routed layout of release 3.0, made by `make readme-picture` (flow/picture.tcl): the store
banks on the west, the four lane tiles of corner buffers in the middle, and the interpolation lanes in the east
strip.

## Release 3.0

Release 3.0 is the 120 MHz speed grade of release 2.0, for the probe's 40 MSPS variant, whose core clock is three
times the sample rate. It keeps the function, ports, pin positions, outline and abstract of 2.0, so that it drops
into the same chip floorplan, and it keeps the fabric clock, the scan shift and every port budget in nanoseconds
(Karst-DLY specification, Release 3.0). Its sign-off configuration is signoff/karst_dly_120.toml on the locked
limits of the speed grade. The head of main builds release 3.0.

The store macro needs 9.05 ns from clock to data out at the worst-case corner, more than the 8.333 ns period, so
each store bank is now read at most every other cycle and its word is taken two cycles after the access edge, a
multicycle path in the constraints. That is the only change of the RTL. Synthesized for 8.333 ns, the other path
classes that the plan expected to be short (the interpolation levels, the symbol loop, the walk, the decoder
prediction and the descriptor input) met timing as they were, at +0.698 ns or more after routing
([runs/speed_3_0.rst](runs/speed_3_0.rst)), so they keep the RTL of 2.0. The balance list after routing is the
search's own, five rounds with no round written by hand.

Release 3.0 is the layout built from commit 5cc3c36. It is not signed off, because one run of the locked
testbench, `mute_reset`, fails at 8.333 ns on any RTL, the 2.0 RTL included. The core period is then three
fabric periods within 2 ps, so the testbench waits about 42 us for a core edge at least 2 ns from a fabric edge,
and the line whose `STATE` it then reads has ended. That run, and with it the coverage, mutant and gate-level
checks that need every run to pass, stand as open items in signoff/pending. Everything else passes: the whole
sign-off run with `--record` on that layout gave SIGNOFF OPEN, 26 checks passed and only the four listed checks
open, and every project check passed. The `mute_reset` run passes at 8.30 ns (`make check-mute-reset`), and
sign-off's bench, coverage, mutant and gate-level checks pass at 8.30 ns in a run of their own
(`make function-standin`). The release run, `make signoff` on a clean checkout of 62f5b77 (which adds the store
model's check of the multicycle path and builds the same layout) with an empty build folder and an empty home
folder, 8 threads and `signoff run --release`, ended with `FAIL signoff: sign-off` after 32 minutes:
the sign-off command failed on the same four checks, which `--release` does not allow open, with the record
compared and every other check passed, and every project check passed. Its final DEF has the checksum in
eco/release.sha256. The run is recorded in [runs/release_3_0.rst](runs/release_3_0.rst). Later commits change
records and documents only.

## Release 2.0

Release 2.0 is the 90 MHz release and the first all-layer revision of release 1.1. It keeps the function, ports,
pin positions, outline and abstract of 1.1 and the mean clock arrival at the port registers, so that it drops
into the chip in place of 1.1, and it draws 42.7% less standard-cell power at full load (32.7 mW against 57.0 mW),
by clock gates on the rarely written register groups: the decoders' column heads and window rings and the
staging-queue entries of `corner_wr` (Karst-DLY specification, Clock gating and Release 2.0).

Release 2.0 is the layout built from commit eb57bb0 ("Views and release checksum of the 2.0 layout with round 10 of
the balance list"), and it is signed off by the release run of commit a64312e, which adds the utilization check
of a drop-in revision and changes nothing that builds the layout. That run, `make signoff` on a clean checkout of
a64312e with an empty build folder and an empty home folder, 8 threads and `signoff run --release`, gave SIGNOFF
PASS (30 checks passed, the record compared), every project check and both equivalence proofs passed, and it
ended with `PASS signoff: SIGNOFF PASS and every project check on the routed layout` after 31 minutes. Its routed
DEF has the sha256 checksum that eco/release.sha256 holds at a64312e, the base of a metal revision of 2.0. To
rebuild release 2.0, check out a64312e and run `make signoff`. The run is recorded in
[runs/release_2_0.rst](runs/release_2_0.rst), and the figures of 2.0 below are its own, but for setup in shift
mode, which the README gave as the worst input-port slack in shift mode (+22.592 ns) until release 3.0 and is the
report's +21.184 ns.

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

The figures of release 3.0 are from the whole sign-off run with `--record` on the layout of commit 5cc3c36 and the
project checks of that `make signoff` run, which the release run of the same commit repeats
([runs/release_3_0.rst](runs/release_3_0.rst)). The figures of release 2.0 are from its release run of commit
a64312e ([runs/release_2_0.rst](runs/release_2_0.rst)); those of 1.1 and 1.0 are in their release records. The
limit is that of 3.0 where the two differ. The one target of 3.0 that is missed is the function target on the
locked testbench, on its `mute_reset` run (Status).

| Target | Limit (3.0) | Release 3.0 | Release 2.0 | Run |
|---|---|---|---|---|
| Setup, func | slack >= 0 at 8.333 ns (2.0: 11.111 ns), fabric 25 ns, slow and fast | +0.562 ns at slow, +2.007 ns at fast | +1.089 ns, +4.387 ns | sign-off slack |
| Setup, shift | slack >= 0 at 50 ns | +19.460 ns at slow | +21.184 ns | sign-off slack (report figure) |
| Hold, func and shift | slack >= 0 at fast and slow; at least +0.045 ns (goal) | +0.099 ns at fast, +0.290 ns at slow | +0.077 ns, +0.299 ns | sign-off slack |
| Port budgets | as specified in ns, from the mean clock arrival | worst port slack of each interface in the next table | see runs/release_2_0.rst | sign-off slack and sdc |
| Function | the locked testbench passes on the RTL and the routed netlist | 15 of 16 runs; `mute_reset` fails at 8.333 ns on any RTL (open); all 16 and the gate-level runs pass at 8.30 ns | 16 of 16 | sign-off bench and gatesim; `make function-standin` |
| Focal update, latency | at most 80 and 12 cycles | 80, 9 | 80, 9 | bench |
| Refill at a crossing | at most 24 frames (75% of 32) | 22.00 (store read every other cycle) | 21.95 | `python3 -m model.refill` |
| Die area | at most 5,464,000 um2 (goal) | 5,463,935 um2 (2,758.56 x 1,980.72 um) | the same | sign-off goals |
| Outline | the frozen outline, at most 55% starting utilization | frozen outline; 51.6% at floorplan, 54.5% routed | 51.7%, 54.7% | `make check-util` |
| Abstract | equal to 2.0's (1.1's) | equal in all 286 pins and 361 shapes | equal to 1.1's | `make check-abstract` |
| Cells | at most 64,000 | 46,691 synthesized, 45,791 placed logic cells | 46,922 synthesized | sign-off size |
| Static IR drop | 3% per rail | 0.125% `VDD`, 0.069% `VSS` | 0.073%, 0.057% | sign-off ir |
| Power, workload | recorded | 39.6 mW at typical | 29.7 mW | sign-off power |
| Standard-cell power, full-load window | at most 57.0 mW at 120 MHz (2.0: 45.6 mW at 90 MHz) | 44.459 mW | 32.681 mW | `make check-idle-power` |
| Standard-cell power, idle window | at most 15% of full load | 3.186 mW, 7.2% | 1.826 mW, 5.6% | `make check-idle-power` |
| Flip-flops behind clock gates | at least 90% | 95.3% (9,800 of 10,280) | 97.2% | `make check-gating` |
| Hold buffers | under 8% of cell area (2.0: at most 3%) | 2.01% (3,160 buffers) | 2.25% | `make check-holdbuf` |
| Approved list | zero instances outside | 0 in the netlist, 0 in the routed layout with its clock tree | 0 | `make check-cells` |
| SRAM clock advance | inside each window at 8.333 ns at both corners, room reported | least advance 0.579 ns, least room 0.156 ns, hold at SRAM pins 0.245 ns or more | least room 0.070 ns | `make check-clocks`, sign-off's parasitics |
| Clock arrival at the port registers | reported (2.0: 1.1's mean and spread) | `clk_core` mean 2.358 / 0.995 ns, spread 0.137 / 0.040 ns; `clk_fab` 0.813 / 0.358 ns, 0.035 / 0.015 ns (slow / fast) | 2.126 / 0.903, 0.102 / 0.040; 0.783 / 0.348, 0.022 / 0.010 | `make check-clocks` |
| Gated against ungated registers | same depth on each branch | within 0.026 ns at slow and 0.023 ns at fast | 0.050, 0.013 | `make check-clocks` |
| Clock slew | at most 150 ps | 105.2 ps at typical, 0 of 10,280 pins over | 106.9 ps | sign-off clocks |
| Scan chains | every chain shifts | 7 on `clk_core` (1,445 to 1,446), 1 of 160 on `clk_fab` | 7 of 1,463 to 1,466, 1 of 160 | `make check-scan` |
| Reset | no control output unknown after reset | 0 on the RTL and the routed netlist | 0 | `make check-fourstate` |
| Spare cells | well under 1% of cell area | 48 groups, 5,661 um2, 0.51% | 49 groups, 0.52% | flow spares report |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | open at 8.333 ns; at 8.30 ns 99.6% lines, 99.0% branches, 28 of 30 and 20 of 20 mutants | 99.6%, 99.0%; 28 of 30, 20 of 20 | `make function-standin` |
| Equivalence, routed netlist | routed netlist equal to the RTL | proved: RTL against its synthesis, that synthesis against the routed netlist (10,282 of 10,282 registers) | proved | `make equiv`, sign-off equiv |
| DRC, main rules | no marker, no waiver | 0 markers | 0 markers | sign-off drc |
| DRC, extra rules | no marker | see runs/release_3_0.rst | 0 markers, separate run | separate run |
| DRC, density | after fill | not run: the block carries no fill | not run | - |
| LVS | clean | clean | clean | sign-off lvs |
| Hand-off views | models agree with the block's sign-off | slow and fast within tolerance; committed models equal the rebuilt ones | the same | `make check-views`, sign-off rebuilt |

Worst port slack of each interface in release 3.0 (ns), from the timing of its sign-off run with `--record`
(`python3 runs/port_slack.py` on its sign-off folder, the worst over the endpoints whose worst path starts or ends
at the interface's ports). Those of 2.0 are in runs/release_2_0.rst.

| Interface | Mode | Slow setup | Slow hold | Fast setup | Fast hold |
|---|---|---|---|---|---|
| `seq_*` in | func | +0.562 | +0.473 | +2.027 | +0.143 |
| `seq_desc_ready` out | func | +2.297 | +0.663 | +2.783 | +0.225 |
| `dly_*` out | func | +1.285 | +0.541 | +2.007 | +0.228 |
| `ahb_*` in | func | +8.833 | +0.472 | +12.172 | +0.152 |
| `ahb_*` out | func | +12.102 | +0.594 | +12.833 | +0.196 |
| `scan_in*` in | func | +0.642 | +0.729 | +2.156 | +0.238 |
| `scan_out*` out | func | +1.655 | +0.675 | +2.559 | +0.226 |
| every input | shift | +23.083 | +0.472 | +26.422 | +0.143 |
| every output | shift | +27.072 | +0.541 | +27.976 | +0.196 |

The worst setup path of the block at slow is a descriptor input, `seq_*` into the line sequencer, with 0.562 ns
to spare inside its 3.333 ns.

## Status

Closed before release 3.0: the full RTL at `LANES` = 4, the reference model and the self-checking testbench, RTL
freeze, the constraints of `func` and `shift`, the flow from synthesis to GDS with spare cells, the hand-off views
and their check, and releases 1.0, 1.1 and 2.0, each with SIGNOFF PASS and every project check on a clean
checkout of its release commit (2.0: a64312e).

Closed in release 3.0: the configuration on the locked limits of 120 MHz; the measurement of every path class at
8.333 ns; the store read every other cycle in the RTL, its multicycle path, the store model that fails a run on
an access edge within two cycles of the last (`make check-sram-model`, 6 of 6 faults refused), and the reference
model with its refill budget (22.00 frames) and lead time (3,385 cycles); the layout in the frozen outline at
51.6%, with the abstract of 2.0; the balance list written whole by the search; and of the sign-off, setup and hold
at every corner in both modes (+0.562 ns setup at slow, +0.099 ns hold at fast), the port budgets, DRC, LVS, IR
drop, the equivalence of the routed netlist, and every project check: power (44.459 mW at full load against
57.0 mW, idle 7.2%), gating 95.3%, hold buffers 2.01%, the SRAM windows at 8.333 ns (least room 0.156 ns), the
hand-off views and the abstract.

`make ci` runs its function steps and its layout steps in two lanes side by side. On a clean clone of 62f5b77
with an empty home folder and 6 threads, beside the release run, it passed 14 of 14 in 780 s (13 minutes), and on
a clean clone of f878559 with 8 threads and nothing beside it, 14 of 14 in 772 s.

Open (release 3.0), each in signoff/pending with its figure and cause:

- The locked testbench's `mute_reset` run fails at 8.333 ns: it reads `STATE` 1 (idle) where it expects 8 or 9.
  The core period is three fabric periods within 2 ps (8.334 ns in the simulator's 1 ps steps against 25 ns),
  so the testbench's wait for a core edge at least 2 ns from a fabric edge lasts about 42 us, and the 40-frame
  line whose `STATE` it reads has ended by then. The RTL of release 2.0 fails it in the same way and at the same
  time at 8.333 ns, and it passes at 8.30 ns (`make check-mute-reset`, which also shows the failure at 8.333 ns).
  Nothing in the design can move this wait, and the testbench is locked.
- Because that run fails, sign-off's coverage and mutant checks give no figures at 8.333 ns, and its gate-level
  check fails on the two `mute_reset` runs (22 of 24 items pass). Sign-off's own bench, coverage, mutant and
  gate-level checks at 8.30 ns stand in (`make function-standin`, part of `make signoff` and CI): 16 of 16 runs,
  99.6% of lines, 99.0% of branches, 28 of 30 and 20 of 20 mutants, 24 of 24 gate-level items.
- So `make signoff` ends with SIGNOFF OPEN (every other check passed) and `FAIL signoff: sign-off`, and the
  release run with `--release`, which allows nothing open, fails on the same four checks.
- Sign-off takes one list of open items. The locked tb/pending (one row, `*`) was taken out so that
  signoff/pending can hold the rows; `signoff lock` passes, because it leaves pending lists out of its
  comparison.

Still open from release 2.0:

- Two mutants survive the sign-off draw (28 of 30 caught, 85% needed), in the stand-in run of 3.0 as in 2.0: 15,
  the flush synchronizer's flip-flop without reset, and 32, a stuck bit in the logic of
  `u_resid_dec1.entry_previous` that no port can show (Karst-DLY design review, C2 and C3).
- `make equiv-release` proves the RTL of release 2.0 against that of 1.1 and is run at a64312e. It is not a proof
  of 3.0, whose store capture registers are gone: on the 3.0 RTL with the trial lane below it ended NOT-EQUIVALENT
  with 1,118 registers unpaired, the removed capture registers among them, and it was not run on main. Its bad
  input ends without an answer (exit 2) rather than a counterexample. It is not part of `make signoff` or CI.
- The kit's density rules were not run, because the block carries no fill. The chip's fill step fills it and
  checks density.
- The whole sign-off runs leave out the kit's extra DRC rules, as a release over 10,000 cells does; they are run
  on the GDS of a release in a run of their own (runs/release_3_0.rst).

A faster interpolation lane (a carry-save product of radix-4 digits with one prefix adder, proved equal to the
2.0 lane) was built as a trial and not taken: it added 4,099 cells and 38,846 um2, and the worst path of the block
is the descriptor input, not a lane (runs/speed_3_0.rst).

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
| `make signoff` | the views, the sign-off command on signoff/karst_dly_120.toml (`--release` unless `SIGNOFF_FLAGS` says otherwise), then every project check, the view and abstract checks with their bad inputs, the equivalence proofs of the routed netlist and the two stand-ins at 8.30 ns; fails if any fails |
| `make check-reset-store` | core resets inside a host store write and inside decoder reads, with the store compared word by word and every store pin held to the clock edges (`check-reset-store-selftest`: a word changed beside the written one is refused) |
| `make check-mute-reset` | the testbench's `mute_reset` run at 8.30 ns (`check-mute-reset-selftest`: the same run fails at 8.333 ns) |
| `make function-standin` | sign-off's design, bench, coverage and mutant checks (and gate-level runs in `make signoff`) at 8.30 ns, in a copy of the project without the list of open items |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make check-selftest` | each project check on a bad input, which it must refuse |
| `make power-groups` | power by unit, clock gate and clock-tree level, from the activity of `make check-idle-power` |
| `make equiv-release` | the RTL of release 2.0 proved equal to the RTL of release 1.1, register by register, at a64312e (`equiv-release-selftest`: its bad input) |

The test command is:

    make ci

It runs, in two lanes side by side, the model's self-test and refill figures, elaboration at `LANES` = 4, 2 and
3 (which must fail), the sign-off function checks (lock, design, bench, coverage, mutants, with the open items
of signoff/pending), the test of the SRAM models and the two stand-ins at 8.30 ns in one, and the flow through placement with its floorplan and scan checks, the equivalence
check of the placed netlist against the RTL, the early sign-off on the placed layout and the self-test of the
project checks (which builds the layout to GDS) in the other.

The committed hand-off views in views/ (the LEF abstract and the timing model of each corner) are those of
release 3.0, written by `make views`; a whole sign-off run checks that the timing models equal the ones it has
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
