# Gaiban-SMU

Gaiban-SMU is a sparse-dense INT8 matrix unit, delivered as an ASAP7 hard macro
at 943 ps. It multiplies a 16 x 32 activation tile by a 32 x 16 weight tile per
step, skips zero blocks of four activations, and accumulates a 16 x 16 INT32
result over up to 16 steps. The macro holds eight copies of the hardened tile
`smu_tile` (five dot-product lanes each) and the top level `smu_top` with the
scanner, the scheduler, the stream and APB interfaces and eight SRAMs.

![Top level after routing](runs/smu_top_routed.png)

The specification, the interface, the design review, the integration notes and
the release note are in `doc/`. The run records are in `runs/`.

## Status

Release 1.1 is commit 90f0975, a power release at the clock, outline, limits
and function of release 1.0 (commit 4f28bac, the previous release). It gates
the clock of each SRAM and of the activation writer's zero bits, clusters the
clock trees' leaves, recodes the lanes' activations in radix 4 with the
carry-save register cut to one pair, and gives the weight file's write word
only to the pairs that are written. On the workload the tile draws 8.494 mW
(9.444 in 1.0) and the macro 125.9 mW (145.7), within the release's own goals
of 8.50 and 131.1 mW (run record on power).

Main carries one design change since release 1.1: the command queue keeps a
slot until every reader has passed it. In releases 1.0 and 1.1 a loading wave
that returned before the tail of its weight set could lose its slot once eight
commands stood behind it, and the unit then hung or computed later waves with
zero weights; the testbench's run `sparse` drives that case. The top was laid
out again with the change. The tile, which the change does not touch, has
release 1.1's layout.

`make signoff` at 49027c5, on a new machine, signed off both levels: SIGNOFF
PASS for `smu_tile` and `smu_top` (`runs/signoff_smu_tile.txt`,
`runs/signoff_smu_top.txt`), and our own checks passed, the tile's layout check
with its one listed waiver. Its layout stages had been built from the same
sources earlier on the same machine and were up to date (run record on the
command queue). `signoff run --release` then gave SIGNOFF PASS at both levels
on this layout (`runs/release_smu_tile.txt`, `runs/release_smu_top.txt`).
`doc/release.rst` gives both releases and the change since: what changed, the
hand-off views, the figures against every target, the known weaknesses and what
was not checked: LVS at device level (the kit has no deck), antenna rules (the
kit has none), crosstalk, electromigration and dynamic drop, the SRAMs beyond
their typical models, and DRC on abutted copies.

Figures below are from the run named, as the run records in `runs/` say
(`runs/runs.rst` is the table).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock at SS with 5% OCV and 28 ps uncertainty | 943 ps | every check passed: tile setup +39.1 ps, hold +2.1 ps; top setup +66.6 ps, hold +12.7 ps (worst over SS, TT and FF) | `make signoff` at 49027c5 |
| Dense step time x L / 128 | at most 1.01 | 1.001 (25.62 cycles at L = 5) | testbench run `workload` |
| Half-zero step | recorded | 16.00 cycles | testbench run `workload` |
| Weight-loading dense step | 32 cycles | 32.00 cycles | testbench run `loading` |
| Lanes a tile | 3 to 6, nearest 28,000 cells | 5 (25,324 cells synthesized) | lane trial |
| Cells, whole macro | about 239,000 | 232,826 placed (8 x 25,127 + 31,810), 238,788 routed (8 x 25,635 + 33,708) | `make signoff` at 49027c5 |
| Hold cells, whole macro | none set | 6,901 (8 x 565 + 2,381) | `make hold-cells` in `make signoff` at 49027c5 |
| SLVT share | at most 32% of cells | tile 4.1%, top 4.2% (routed) | `make signoff` at 49027c5 |
| Insertion delay, clk pin to every flop and SRAM | at most 595 ps | 300.8 to 377.0 ps at SS (late) over 28,190 sinks | `make clock-figures` at 4775ef0, on the layout of 49027c5 |
| Skew over the same sinks | 100 ps | 76.2 ps (the tiles' flops 300.8 to 341.2 ps, the top's 328.7 to 362.0 ps, the SRAMs 306.8 to 377.0 ps) | `make clock-figures` at 4775ef0, on the layout of 49027c5 |
| Flat timing, both levels with parasitics | no negative slack | both modes: setup +35.3 ps and hold +21.1 ps at SS; hold +2.8 ps at FF | `make flat-timing` in `make signoff` at 49027c5 |
| Register-file read ports, routed tile | report each | from storage, worst +70.8 ps (accumulator port 2) and +64.7 ps (weight read 4) | `make regfile-report` in `make signoff` at 49027c5 |
| Register files' share of the tile | report | weight file 11.1% and accumulator file 17.0% of the die, 4.6% and 27.5% of its power | `make regfile-report` in `make signoff` at 49027c5 |
| Tile outline | about 3:2 at 54% | 106.92 x 72.09 um (1.48:1, 7,708 um2, limit 7,715), release 1.0's core kept, 50.3% placed (a listed waiver) | `make signoff` at 49027c5 |
| Top outline | the plan's 430 x 200 um, SRAMs upright | 445.82 x 247.05 um (110,141 um2, limit 110,150) | `make signoff` at 49027c5 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 98.7% and 97.6% | `make signoff` at 49027c5 |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 18 of 20, tile 29 of 30 and 20 of 20 | `make signoff` at 49027c5 |
| Tile power and IR drop | IR at most 1%; release goal 8.50 mW | 8.494 mW, 0.25% VDD and 0.26% VSS | `make signoff` at 49027c5 |
| Top power and IR drop | IR at most 2%; release goal 131.1 mW | 125.7 mW with the tiles, 1.33% VDD and 1.63% VSS, fed at 16 um bump pads on a 50 um lattice | `make signoff` at 49027c5 |

The SRAM models of the kit are abstract and characterized at the typical corner
only, so every timing, power and IR figure through an SRAM is an estimate.

## Closed and open

Closed: the specification and model, the full-size RTL at five lanes, the
self-checking testbench, both levels' constraints, the flow of both levels to
GDS with an ECO stage on the routed top, the sign-off of both levels, the
closure of the hold padding at its causes (run record on the closure at cause),
the register-file report, the hand-off views (`make handoff`) and, in release
1.1, the power breakdown, the clock gates of the SRAMs and the zero bits, the
radix-4 lanes, the weight file's write word by group and the release's power
goals (run record on power), and after it the command queue's slot rule with
the top laid out again (run record on the command queue) and the directed runs
behind the interface specification's timing statements (run record on the
interface probes).

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff` on each and then our own checks: the layout checks of both levels,
flat timing, the clock figures, the port timing (`make port-timing`), the hold
cells by class, the register-file report, the power breakdown, the four-state
reset simulation, the lane bench, the scan shift simulation through every chain
of the routed netlists of both levels, and the hand-off with its view and edge
checks. In the runs from a clean checkout seen so far it took 74 to 157 minutes
on 15 cores when it had the machine to itself: 74 at commit 8f8509b, 90 at
4f28bac and 157 at 3923a79. The runs of release 1.1 shared the machine with DRC
draws and CI (233 minutes at a146184, beside up to 40 busy processes), so their
times are not comparable. At 49027c5 it found the layout already built and took
85 minutes for the two sign-off runs and our own checks. Our own checks were
each seen to fail on a bad input once (run records on the testbench, the top's
sign-off, the closure, the register files, power and the command queue).

Known weaknesses, each in its run record and in the release note:

- Three mutants survive that no test at the ports can see (two in the top, one
  in the tile); the run record on the testbench gives the argument for each.
- At L = 3, which the RTL allows but we do not build, one-step waves come every
  137 cycles rather than 128.
- The tile meets its power goal by 6 uW (8.494 mW against 8.50), and its hold
  slack at sign-off is +2.1 ps, at the weight-load input register at FF.
- The tile keeps release 1.0's core for the top's outline, so it is placed at
  50.3% against the requirements' 54%; the layout check lists it as a waiver.
- The sign-off adds the specification's fixed figures for the SRAMs (29.0 mW)
  to their Liberty power (13.5 mW in release 1.1), where the requirements give
  the fixed figures alone for the drop analysis; a row of our own in
  `signoff/pending` says so.
- The top's own logic routes at 33,708 cells against the 15,000 of the
  estimate, mostly repeaters of the broadcast and slew buffers; the macro
  routes at 238,788 against the requirements' 239,000.
- Registers behind the stream inputs still carry hold cells (the class "other"
  of the closure record): their budgets allow no hold time at the mean clock
  arrival, and they are clocked after it. Flat hold at FF is +2.8 ps at one of
  them (the activation input register of bit 233).
- The IR figures assume the compute unit feeds the macro at 16 um bump pads on
  a 50 um lattice for each rail (integration notes, section Power).
- The sign-off's DRC samples windows: 36 of the tile's 88 and 225 of the top's
  1,125 a run. On release 1.1's layout, whose tile the present build repeats
  with the same recorded figures, ten further draws on the tile and 34 on the
  top saw all 88 of the tile's windows and 1,094 of the top's 1,125 (97%),
  without a marker outside the stock classes (run record on power, section
  Rebuilt on a new machine). On the top's present layout, the whole run and
  twelve further draws saw 876 of its 1,125 windows (78%), with no marker
  outside the stock classes
  (`make drc-draws DRC_LEVELS=smu_top DRC_SEEDS="1 2 ... 12"` from 6e28407 on);
  the 249 windows not seen, 183 of them over the tiles, 60 over the top's own
  cells and 6 over the SRAMs, were not checked (run record on the command
  queue).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs,
in this order:

- `signoff run` on both levels with `--only lock,design,bench,mutants,coverage`
  (the locked limits, the design lists, the testbench on the RTL, the mutants
  and coverage);
- the tile's flow through placement, the equivalence check of the placed
  netlist against the RTL, the layout check `scripts/check_layout.py` and
  `signoff run --early` on the placed tile;
- the top's flow through placement with the tile's views, the layout check and
  `signoff run --early` on the placed top;
- the four-state reset simulation, the lane bench (`make lane-sim`) and the
  scan shift simulation.

`make final-tile` takes the tile on to GDS, and its views for the top then come
from the routed tile.

Other targets: `make place-tile`, `make views-tile`, `make place-top`,
`make final-top` (through the ECO stage to GDS), `make handoff` (the views of
both levels, checked), `make hold-cells`, `make regfile-report`,
`make power-breakdown` (power by unit and class from the sign-off's power run),
`make power-estimate-tile` and `make power-estimate-top` (a stage's power with
the last sign-off run's workload activity), `make supply-points` (copies the
grid's feed points into the top's sign-off configuration),
`make ir-estimate-top` (the design-time drop estimate of the grid),
`make flat-timing`, `make clock-figures`, `make port-timing` (the clock arrival
that the top's port budgets count from, at SS and FF), `make interface-probes`
(directed runs of the top's RTL that print the edges behind the interface
specification's timing statements; run record on the interface probes),
`make pictures` and
`make drc-draws` (further DRC draws of the sign-off, one for each seed in
`DRC_SEEDS` and level in `DRC_LEVELS`, each on `DRC_CORES` cores, and the
windows that all runs have seen; on release 1.1's layout the top's 1,094 took
`DRC_SEEDS="1 2 ... 34"` and the tile's 88 `DRC_SEEDS="1 2 ... 10"`, and on the
present top 876 took `DRC_SEEDS="1 2 ... 12"`). Each stage writes its database
under `build/` and reruns only when the content of its inputs changes.

The project needs:

- `signoff`, the sign-off command of the machine, which is the project's
  sign-off;
- the synthesis, layout and equivalence tools listed in `tools/README.rst`,
  which also says which tool runs each step;
- OpenROAD for the layout pictures, OpenSTA for flat timing and the
  register-file report, Verilator (run by `signoff`), Python 3 with KLayout's
  module for the GDS merge and the edge check, and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
