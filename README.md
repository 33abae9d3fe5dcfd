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

Release 1.0 is commit 4f28bac. Both levels are signed off: one run of
`make signoff` from a clean checkout at commit 4f28bac rebuilt both levels
to GDS and gave SIGNOFF PASS for `smu_tile` and for `smu_top`
(`runs/signoff_smu_tile.txt`, `runs/signoff_smu_top.txt`), and our own checks
in the same run passed. `signoff run --release` passed on both levels
afterwards. `signoff/pending` is empty. The RTL is frozen at commit 4916ef2.
`doc/release.rst` lists the hand-off views, the figures against every target,
the known weaknesses and what was not checked: LVS at device level (the kit
has no deck), antenna rules (the kit has none), crosstalk, electromigration
and dynamic drop, the SRAMs beyond their typical models, and DRC on abutted
copies.

Figures below are from the run named, as the run records in `runs/` say
(`runs/runs.rst` is the table).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock at SS with 5% OCV and 28 ps uncertainty | 943 ps | signed off: tile setup +31.7 ps, hold +10.5 ps; top setup +58.0 ps, hold +13.1 ps (worst over SS, TT and FF) | `make signoff` at 4f28bac |
| Dense step time x L / 128 | at most 1.01 | 1.001 (25.62 cycles at L = 5) | testbench run `workload` |
| Half-zero step | recorded | 16.00 cycles | testbench run `workload` |
| Weight-loading dense step | 32 cycles | 32.00 cycles | testbench run `loading` |
| Lanes a tile | 3 to 6, nearest 28,000 cells | 5 (25,324 cells synthesized) | lane trial |
| Cells, whole macro | about 239,000 | 245,754 placed (8 x 26,775 + 31,554), 256,664 routed (8 x 27,767 + 34,528) | `make signoff` at 4f28bac |
| Hold cells, whole macro | none set | 7,083 (534 um2, 0.66 mW), from 32,443 (2,665 um2, 3.97 mW) at 8974ae3 | `make hold-cells` in `make signoff` |
| SLVT share | at most 32% of cells | tile 6.6%, top 12.1% (routed) | `make signoff` at 4f28bac |
| Insertion delay, clk pin to every flop and SRAM | at most 595 ps | 296.3 to 379.9 ps at SS (late) over 30,877 sinks | `make clock-figures` in `make signoff` |
| Skew over the same sinks | 100 ps | 83.6 ps (the weight and result SRAMs are clocked two stages early on purpose) | `make clock-figures` in `make signoff` |
| Flat timing, both levels with parasitics | no negative slack | both modes: setup +27.8 ps and hold +22.5 ps at SS; hold +10.5 ps at FF | `make flat-timing` in `make signoff` |
| Register-file read ports, routed tile | report each | worst through a port +36.3 ps (accumulator port 4); from storage +73.1 ps (weight read 3) | `make regfile-report` in `make signoff` |
| Register files' share of the tile | report | weight file 10.8% and accumulator file 17.0% of the die, 6.6% and 24.4% of its power | `make regfile-report` in `make signoff` |
| Tile outline | about 3:2 at 54% | 106.92 x 72.09 um (1.48:1, 7,708 um2, limit 7,715), 53.4% placed | `make signoff` at 4f28bac |
| Top outline | the plan's 430 x 200 um, SRAMs upright | 445.82 x 247.05 um (110,141 um2, limit 110,150) | `make signoff` at 4f28bac |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 98.7% and 97.9% | `make signoff` at 4f28bac |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 18 of 20, tile 29 of 30 and 20 of 20 | `make signoff` at 4f28bac |
| Tile power and IR drop | IR at most 1% | 9.44 mW, 0.28% | `make signoff` at 4f28bac |
| Top power and IR drop | IR at most 2% | 145.7 mW with the tiles, 1.48% VDD and 1.81% VSS, fed at 16 um bump pads on a 50 um lattice | `make signoff` at 4f28bac |

The SRAM models of the kit are abstract and characterized at the typical corner
only, so every timing, power and IR figure through an SRAM is an estimate.

## Closed and open

Closed: the specification and model, the full-size RTL at five lanes, the
self-checking testbench, both levels' constraints, the flow of both levels to
GDS with an ECO stage on the routed top, the sign-off of both levels, the
closure of the hold padding at its causes (run record on the closure at cause),
the register-file report and the hand-off views (`make handoff`).

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff` on each and then our own checks: the layout checks of both levels,
flat timing, the clock figures, the hold cells by class, the register-file
report, the four-state reset simulation, the scan shift simulation through
every chain of the routed netlists of both levels, and the hand-off with its
view and edge checks. It took 90 minutes on 15 cores at commit
4f28bac. Our own checks were each seen to fail on a bad input once (run
records on the testbench, the top's sign-off, the closure and the register
files).

Known weaknesses, each in its run record and in the release note:

- Three mutants survive that no test at the ports can see (two in the top, one
  in the tile); the run record on the testbench gives the argument for each.
- At L = 3, which the RTL allows but we do not build, one-step waves come every
  137 cycles rather than 128.
- The macro has 256,664 routed cells against the requirements' 239,000. The
  top's own logic routes at 34,528 cells against the 15,000 of the estimate,
  mostly repeaters of the broadcast and slew buffers.
- Registers behind the stream inputs still carry hold cells (the class "other"
  of the closure record): their budgets allow no hold time at the mean clock
  arrival, and they are clocked after it.
- The IR figures assume the compute unit feeds the macro at 16 um bump pads on
  a 50 um lattice for each rail (integration notes, section Power).
- The sign-off's DRC samples windows: 36 of the tile's 88 and 225 of the top's
  1,125 a run. With four further draws on each level it has seen 84% of the
  tile and 50% of the top, without a marker outside the stock classes.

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
- the four-state reset simulation and the scan shift simulation.

`make final-tile` takes the tile on to GDS, and its views for the top then come
from the routed tile.

Other targets: `make place-tile`, `make views-tile`, `make place-top`,
`make final-top` (through the ECO stage to GDS), `make handoff` (the views of
both levels, checked), `make hold-cells`, `make regfile-report`,
`make supply-points` (copies the grid's feed points into the top's sign-off
configuration), `make ir-estimate-top` (the design-time drop estimate of the
grid), `make flat-timing`, `make clock-figures` and `make pictures`. Each stage
writes its database under `build/` and reruns only when the content of its
inputs changes.

The project needs:

- `signoff`, the sign-off command of the machine, which is the project's
  sign-off;
- the synthesis, layout and equivalence tools listed in `tools/README.rst`,
  which also says which tool runs each step;
- OpenROAD for the layout pictures, OpenSTA for flat timing and the
  register-file report, Verilator (run by `signoff`), Python 3 with KLayout's
  module for the GDS merge and the edge check, and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
