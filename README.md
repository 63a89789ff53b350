# Karst-DLY

Karst-DLY is the receive-focus delay-table decoder of one 256-element quadrant of a volumetric ultrasound probe
ASIC. It decodes losslessly coded delay nodes from two 2048x64 SRAM banks, buffers the eight corners of each grid
cell in eight 256x64 SRAMs, and interpolates one 16-bit delay per element and focal point in four lanes, four
delays a cycle at 120 MHz (release 3.1) or 90 MHz (release 2.0). It is one flat block, `karst_dly`, on IHP SG13G2
with the approved cell list.

![Routed layout](doc/karst_dly_routed.png)

The picture is the routed layout of release 3.1, made by `make readme-picture` (flow/picture.tcl): the store
banks on the west, the four lane tiles of corner buffers in the middle, and the interpolation lanes in the east
strip.

## Release 3.1

Release 3.1 is release 3.0 with one fault mended: a core reset during a host store write could change another word
of the store. The registers that drive the store macros' enable and address pins were cleared asynchronously by
the core reset, while the store clock runs on in reset, so a reset late in the access cycle moved `A_MEN`, `A_WEN`
and `A_ADDR` between clock edges and could write the host's word at a wrong address, with no report. A decoder
read was exposed in the same way. Releases 1.0, 1.1, 2.0 and 3.0 all carry this fault. In 3.1 those registers
clear on a clocked copy of the core reset, so every store input changes only at a clock edge whatever the instant
of the reset (Karst-DLY specification, Clocking and reset). The reset behaviour at the ports is that of 3.0. The
project's models of both SRAM macros now fail a run on an input that changes inside a cycle, and
`make check-reset-store` asserts the core reset inside a host store write and inside decoder reads; both failed
on the RTL of 3.0 and pass on that of 3.1 ([runs/release_3_1.rst](runs/release_3_1.rst)). The head of main
builds release 3.1.

Release 3.1 keeps the function, ports, pin positions, outline, abstract and speed grade of 3.0 and takes its place
in the chip, and it is a new layout from the RTL rather than a metal revision: no ECO or metal script was written
for it. Its balance list after routing holds the search's four rounds and a fifth written by hand on the clock
tree of `u_cg_buf`, whose fine gates sat one tree level below its leaf buffers (flow/balance_moves.txt). The
balance list of 3.0, which the new layout no longer uses, stays in eco/3.0/balance_moves.txt, outside make and CI,
and runs at commit 62f5b77 (eco/README.rst).

Release 3.1 is the layout built from commit 38070fa, which writes its sign-off record. It is not signed off, for
the reason that 3.0 is not: the locked testbench's `mute_reset` run fails at 8.333 ns on any RTL (Status). The
whole sign-off run with `--record` on that layout (working checkout of 5cab8b9, 8 threads) gave SIGNOFF OPEN, 26
checks passed and only bench, coverage, mutants and gatesim open on that run, and every project check passed.
The release run, `make signoff` on a clean clone of 38070fa with an empty build folder and an empty home folder,
8 threads and `signoff run --release`, ended with `FAIL signoff: sign-off` after 41 minutes: the sign-off command
failed on those four checks only, which `--release` does not allow open, with the record compared (22 of 22), and
every project check and both equivalence proofs passed. Its final DEF has the checksum in eco/release.sha256, the
base of a metal revision of 3.1. The runs are recorded in [runs/release_3_1.rst](runs/release_3_1.rst). Later
commits change records, documents, tool notes and the wording of the open items' rows only.

## Release 3.0

Release 3.0 is the 120 MHz speed grade of release 2.0, for the probe's 40 MSPS variant, whose core clock is three
times the sample rate. It keeps the function, ports, pin positions, outline and abstract of 2.0, so that it drops
into the same chip floorplan, and it keeps the fabric clock, the scan shift and every port budget in nanoseconds
(Karst-DLY specification, Release 3.0). Its sign-off configuration is signoff/karst_dly_120.toml on the locked
limits of the speed grade, which release 3.1 shares.

The store macro needs 9.05 ns from clock to data out at the worst-case corner, more than the 8.333 ns period, so
each store bank is now read at most every other cycle and its word is taken two cycles after the access edge, a
multicycle path in the constraints. That is the only change of the RTL. Synthesized for 8.333 ns, the other path
classes that the plan expected to be short (the interpolation levels, the symbol loop, the walk, the decoder
prediction and the descriptor input) met timing as they were, at +0.698 ns or more after routing
([runs/speed_3_0.rst](runs/speed_3_0.rst)), so they keep the RTL of 2.0. The balance list after routing is the
search's own, five rounds with no round written by hand.

Release 3.0 is the layout built from commit 5cc3c36, and it carries the store fault that 3.1 mends. It is not
signed off, because the locked testbench's `mute_reset` run fails at 8.333 ns on any RTL. Its release run,
`make signoff` on a clean checkout of 62f5b77 (which adds the store model's check of the multicycle path and
builds the same layout) with an empty build folder and an empty home folder, 8 threads and
`signoff run --release`, ended with `FAIL signoff: sign-off` after 32 minutes: the sign-off command failed on the
four checks of the open `mute_reset` item only, with the record compared, and every project check passed. Its
final DEF had the checksum 035ab888... To rebuild release 3.0, check out 62f5b77 and run `make signoff`. The run
is recorded in [runs/release_3_0.rst](runs/release_3_0.rst).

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

The figures of release 3.1 are from the whole sign-off run with `--record` on the layout of commit 38070fa and the
project checks of that `make signoff` run (working checkout of 5cab8b9; run 69 of
[runs/release_3_1.rst](runs/release_3_1.rst)), which the release run repeats. The figures of release 3.0 are from
its own run with `--record` on the layout of 5cc3c36 ([runs/release_3_0.rst](runs/release_3_0.rst)); those of 2.0,
1.1 and 1.0 are in their release records. The one target of 3.1 that is missed is the function target on the
locked testbench, on its `mute_reset` run (Status).

| Target | Limit | Release 3.1 | Release 3.0 | Run |
|---|---|---|---|---|
| Setup, func | slack >= 0 at 8.333 ns, fabric 25 ns, slow and fast | +0.358 ns at slow, +1.963 ns at fast | +0.562 ns, +2.007 ns | sign-off slack |
| Setup, shift | slack >= 0 at 50 ns | +19.607 ns at slow | +19.460 ns | sign-off slack (report figure) |
| Hold, func and shift | slack >= 0 at fast and slow; at least +0.045 ns (goal) | +0.087 ns at fast, +0.302 ns at slow | +0.099 ns, +0.290 ns | sign-off slack |
| Port budgets | as specified in ns, from the mean clock arrival | worst port slack of each interface in the next table | see runs/release_3_0.rst | sign-off slack and sdc |
| Function | the locked testbench passes on the RTL and the routed netlist | 15 of 16 runs; `mute_reset` fails at 8.333 ns on any RTL (open); all 16 and the gate-level runs pass at 8.30 ns | the same | sign-off bench and gatesim; `make function-standin` |
| Store across a core reset | the store keeps its contents; every store input changes at a clock edge | 4 core resets inside store accesses, 4,096 words kept, no pin moved inside a cycle | fails: 8 store clock edges refused | `make check-reset-store` |
| Focal update, latency | at most 80 and 12 cycles | 80, 9 | 80, 9 | bench |
| Refill at a crossing | at most 24 frames (75% of 32) | 22.00 (store read every other cycle) | the same | `python3 -m model.refill` |
| Die area | at most 5,464,000 um2 (goal) | 5,463,935 um2 (2,758.56 x 1,980.72 um) | the same | sign-off goals |
| Outline | the frozen outline, at most 55% starting utilization | frozen outline; 51.6% at floorplan, 54.5% routed | 51.6%, 54.5% | `make check-util` |
| Abstract | equal to 1.1's, as 2.0's and 3.0's are | equal in all 286 pins and 361 shapes | equal | `make check-abstract` |
| Cells | at most 64,000 | 46,716 synthesized, 45,871 placed logic cells | 46,691, 45,791 | sign-off size |
| Static IR drop | 3% per rail | 0.080% `VDD`, 0.066% `VSS` | 0.125%, 0.069% | sign-off ir |
| Power, workload | recorded | 37.7 mW at typical | 39.6 mW | sign-off power |
| Standard-cell power, full-load window | at most 57.0 mW at 120 MHz | 42.055 mW | 44.459 mW | `make check-idle-power` |
| Standard-cell power, idle window | at most 15% of full load | 2.267 mW, 5.4% | 3.186 mW, 7.2% | `make check-idle-power` |
| Flip-flops behind clock gates | at least 90% | 97.2% (9,988 of 10,281) | 95.3% | `make check-gating` |
| Hold buffers | under 8% of cell area | 1.91% (3,027 buffers) | 2.01% | `make check-holdbuf` |
| Approved list | zero instances outside | 0 in the netlist, 0 in the routed layout with its clock tree | 0 | `make check-cells` |
| SRAM clock advance | inside each window at 8.333 ns at both corners, room reported | least advance 0.440 ns, least room 0.021 ns, hold at SRAM pins 0.161 ns or more | least room 0.156 ns | `make check-clocks`, sign-off's parasitics |
| Clock arrival at the port registers | reported | `clk_core` mean 2.270 / 0.951 ns, spread 0.217 / 0.086 ns; `clk_fab` 0.930 / 0.400 ns, 0.070 / 0.034 ns (slow / fast) | 2.358 / 0.995, 0.137 / 0.040; 0.813 / 0.358, 0.035 / 0.015 | `make check-clocks` |
| Gated against ungated registers | within 0.108 ns at slow and 0.045 ns at fast on each branch | within 0.039 ns at slow and 0.034 ns at fast | 0.026, 0.023 | `make check-clocks` |
| Clock slew | at most 150 ps | 114.2 ps at typical, 0 of 10,281 pins over | 105.2 ps | sign-off clocks |
| Scan chains | every chain shifts | 7 on `clk_core` (1,445 to 1,447), 1 of 160 on `clk_fab` | 7 of 1,445 to 1,446, 1 of 160 | `make check-scan` |
| Reset | no control output unknown after reset | 0 on the RTL and the routed netlist | 0 | `make check-fourstate` |
| Spare cells | well under 1% of cell area | 49 groups, 5,779 um2, 0.52% | 48 groups, 0.51% | flow spares report |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | open at 8.333 ns; at 8.30 ns 99.6% lines, 98.5% branches, 28 of 30 and 20 of 20 mutants | at 8.30 ns 99.6%, 99.0%; 28 of 30, 20 of 20 | `make function-standin` |
| Equivalence, routed netlist | routed netlist equal to the RTL | proved: RTL against its synthesis, that synthesis against the routed netlist, register by register | proved | `make equiv`, sign-off equiv |
| DRC, main rules | no marker, no waiver | 0 markers | 0 markers | sign-off drc |
| DRC, extra rules | no marker | 0 markers (862 rules), separate run | 0 markers, separate run | separate run |
| DRC, density | after fill | not run: the block carries no fill | not run | - |
| LVS | clean | clean | clean | sign-off lvs |
| Hand-off views | models agree with the block's sign-off | slow and fast within tolerance; committed models equal the rebuilt ones | the same | `make check-views`, sign-off rebuilt |

Worst port slack of each interface in release 3.1 (ns), from the timing of its sign-off run with `--record`
(`python3 runs/port_slack.py` on its sign-off folder, the worst over the endpoints whose worst path starts or ends
at the interface's ports). Those of 3.0 are in runs/release_3_0.rst.

| Interface | Mode | Slow setup | Slow hold | Fast setup | Fast hold |
|---|---|---|---|---|---|
| `seq_*` in | func | +0.358 | +0.568 | +1.963 | +0.172 |
| `seq_desc_ready` out | func | +2.010 | +0.906 | +2.671 | +0.315 |
| `dly_*` out | func | +1.277 | +0.699 | +2.010 | +0.258 |
| `ahb_*` in | func | +9.029 | +0.476 | +12.245 | +0.146 |
| `ahb_*` out | func | +11.953 | +0.590 | +12.784 | +0.194 |
| `scan_in*` in | func | +0.435 | +0.851 | +2.093 | +0.323 |
| `scan_out*` out | func | +1.346 | +0.822 | +2.415 | +0.291 |
| every input | shift | +23.279 | +0.476 | +26.495 | +0.146 |
| every output | shift | +26.763 | +0.590 | +27.832 | +0.194 |

The worst setup path of the block at slow is a descriptor input, `seq_desc_valid` into `u_table_ctrl.events[0]`,
with 0.358 ns to spare inside its 3.333 ns.

## Status

Closed before release 3.1: the full RTL at `LANES` = 4, the reference model and the self-checking testbench, RTL
freeze, the constraints of `func` and `shift`, the flow from synthesis to GDS with spare cells, the hand-off views
and their check, releases 1.0, 1.1 and 2.0, each with SIGNOFF PASS and every project check on a clean checkout of
its release commit (2.0: a64312e), and release 3.0 with every check but the open `mute_reset` item (62f5b77).

Closed in release 3.1: the store kept across a core reset, with the store pins cleared on a clocked core reset;
the SRAM models' check of inputs that change inside a cycle (`make check-sram-model`, 10 of 10 faults refused) and
`make check-reset-store` with its bad input, both seen to fail on the RTL of 3.0; a new layout in the frozen
outline with the abstract of 3.0; and of the sign-off, setup and hold at every corner in both modes (+0.358 ns
setup at slow, +0.087 ns hold at fast), the port budgets, the crossings, DRC, LVS, IR drop, the equivalence of the
routed netlist, and every project check: power (42.055 mW at full load against 57.0 mW, idle 5.4%), gating
97.2%, hold buffers 1.91%, the SRAM windows at 8.333 ns (least room 0.021 ns), the gated against ungated clock
arrival on each branch, the hand-off views and the abstract. The reference model counts a job as loaded when the
slot table flags it (refill 22.00 frames, lead time 3,385 cycles) and gives the lead time of a line accepted while
another runs, and the interface gives the longest wait of a core access (`python3 -m model.access_wait`).

`make ci` runs its function steps and its layout steps in two lanes side by side. On a clean clone of 2a87124 with an empty home
folder and 6 threads, beside a run of the kit's extra DRC rules, it passed 15 of 15 in 1,061 s (18 minutes), and on a clean clone of 4325cc4 with 8 threads and nothing beside it, 15 of 15 in 884 s.

Open (release 3.1, as in 3.0), each in signoff/pending with its figure and cause:

- The locked testbench's `mute_reset` run fails at 8.333 ns: it reads `STATE` 1 (idle) where it expects 8 or 9.
  The core period is three fabric periods within 2 ps (8.334 ns in the simulator's 1 ps steps against 25 ns),
  so the testbench's wait for a core edge at least 2 ns from a fabric edge lasts about 42 us, and the 40-frame
  line whose `STATE` it reads has ended by then. The RTL of release 2.0 fails it in the same way and at the same
  time at 8.333 ns, and it passes at 8.30 ns (`make check-mute-reset`, which also shows the failure at 8.333 ns).
  Nothing in the design can move this wait, and the testbench is locked.
- Because that run fails, sign-off's coverage and mutant checks give no figures at 8.333 ns, and its gate-level
  check fails on the two `mute_reset` runs (22 of 24 items pass). Sign-off's own bench, coverage, mutant and
  gate-level checks at 8.30 ns stand in (`make function-standin`, part of `make signoff` and CI): 16 of 16 runs,
  99.6% of lines, 98.5% of branches, 28 of 30 and 20 of 20 mutants, 24 of 24 gate-level items (run 69).
- So `make signoff` ends with SIGNOFF OPEN (every other check passed) and `FAIL signoff: sign-off`, and the
  release run with `--release`, which allows nothing open, fails on the same four checks.
- Sign-off takes one list of open items. The locked tb/pending (one row, `*`) was taken out so that
  signoff/pending can hold the rows; `signoff lock` passes, because it leaves pending lists out of its
  comparison.

Also open:

- Two mutants survive the sign-off draw at 8.30 ns (28 of 30 caught, 85% needed). The draw changed with the RTL
  of 3.1: survivor 16 is the flush synchronizer's flip-flop without reset (15 in 3.0 and 2.0, design review C2),
  and survivor 29, new in this draw, holds `arrival_valid_2` at 1 in decoder 1's `arrive_index`. By reading the
  RTL, the index flag of that pipeline is only high without its valid flag after a flush during an index read, so
  a test would need a flush in the two cycles of an index read followed at once by the next step's index wait. No
  such test was written, and none of the 16 bench runs does it. 3.0's survivor 32 is not in this draw.
- Branch coverage at 8.30 ns fell from 99.0% to 98.5%: the two test-mode branches of `core_reset_sync`, which no
  functional run takes, are among the six branches not covered.
- The balance list holds one round written by hand (round 5 on the clock tree of `u_cg_buf`); the search's rounds
  left the branch's gated flip-flops 0.110 ns (slow) and 0.051 ns (fast) later than its ungated ones, over the
  check's bounds. The least SRAM window room, 0.021 ns at fast, is much less than 3.0's 0.156 ns, and the port
  register spreads are wider than in 3.0 (`clk_core` 0.217 ns at slow against 0.137); both are within their
  windows and reported, not bounded, for 3.x.
- The worst setup path at slow is +0.358 ns (3.0: +0.562 ns), a descriptor input; it meets timing and was left.
- `make equiv-release` proves the RTL of release 2.0 against that of 1.1 and is run at a64312e. It is not a proof
  of 3.x, whose store capture registers are gone, and it was not run on main. Its bad input ends without an answer
  (exit 2) rather than a counterexample. It is not part of `make signoff` or CI.
- The kit's density rules were not run, because the block carries no fill. The chip's fill step fills it and
  checks density.
- The whole sign-off runs leave out the kit's extra DRC rules, as a release over 10,000 cells does; they are run
  on the GDS of a release in a run of their own (runs/release_3_1.rst).

A faster interpolation lane (a carry-save product of radix-4 digits with one prefix adder, proved equal to the
2.0 lane) was built as a trial for 3.0 and not taken: it added 4,099 cells and 38,846 um2, and the worst path of
the block is the descriptor input, not a lane (runs/speed_3_0.rst).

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
release 3.1, written by `make views`; a whole sign-off run checks that the timing models equal the ones it has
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
