# Gaiban-SMU

Gaiban-SMU is a sparse-dense INT8 matrix unit, delivered as an ASAP7 hard macro
at 943 ps. It multiplies a 16 x 32 activation tile by a 32 x 16 weight tile per
step, skips zero blocks of four activations, and accumulates a 16 x 16 INT32
result over up to 16 steps. The macro holds eight copies of the hardened tile
`smu_tile` (five dot-product lanes each) and the top level `smu_top` with the
scanner, the scheduler, the stream and APB interfaces and eight SRAMs.

![Top level after routing](runs/smu_top_routed.png)

The specification, the interface, the design review and the integration notes
are in `doc/`. The run records are in `runs/`.

## Status

The design is signed off. One run of `make signoff` from a clean checkout at
commit 8974ae3 rebuilt both levels to GDS and gave SIGNOFF PASS for `smu_tile`
and for `smu_top` (`runs/signoff_smu_tile.txt`, `runs/signoff_smu_top.txt`),
and our own checks in the same run passed. `signoff/pending` is empty. The RTL
is frozen at commit 4916ef2, and later RTL changes need a reason from a report,
a review finding or a failing test.

Figures below are from the runs named, as the run records in `runs/` say
(`runs/runs.rst` is the table).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock at SS with 5% OCV and 28 ps uncertainty | 943 ps | signed off: tile setup +34.7 ps, hold +8.0 ps; top setup +39.9 ps, hold +9.3 ps (worst over SS, TT and FF) | `make signoff` at 8974ae3 |
| Placed timing before the first full pass | within 5% of 943 ps | tile WNS +50.2 ps, top +28.6 ps | tile-l5-place, top-l5-place |
| Dense step time x L / 128 | at most 1.01 | 1.001 (25.62 cycles at L = 5) | testbench run `workload` |
| Half-zero step | recorded | 16.00 cycles | testbench run `workload` |
| Weight-loading dense step | 32 cycles | 32.00 cycles | testbench run `loading` |
| Lanes a tile | 3 to 6, nearest 28,000 cells | 5 (25,324 cells synthesized, 26,775 placed) | lane trial |
| Placed cells, whole macro | about 239,000 | 246,562 placed (8 x 26,775 + 32,362), 280,290 routed (8 x 29,716 + 42,562) | `make signoff` at 8974ae3 |
| SLVT share | at most 32% of cells | tile 8.2%, top 6.0% (routed) | `make signoff` at 8974ae3 |
| Insertion delay, clk pin to every flop and SRAM | at most 595 ps | 334.6 to 391.0 ps at SS (late) over 30,877 sinks | `make clock-figures` in `make signoff` |
| Skew over the same sinks | 100 ps | 56.4 ps | `make clock-figures` in `make signoff` |
| Flat timing, both levels with parasitics | no negative slack | both modes: setup +28.5 ps, hold +21.6 ps at SS; hold +8.4 ps at FF; paths out of the tiles timed in shift mode too | `make flat-timing` in `make signoff` |
| Tile outline | about 3:2 at 54% | 106.92 x 72.09 um (1.48:1), 53.4% placed, 57.3% routed | tile-l5-place, tile-l5-route |
| Top outline | the plan's 430 x 200 um, SRAMs upright | 445.82 x 247.05 um (110,140 um2) | top-l5-place |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 98.7% and 97.9% | `make signoff` at 8974ae3 |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 18 of 20, tile 29 of 30 and 20 of 20 | `make signoff` at 8974ae3 |
| Tile power and IR drop | IR at most 1% | 9.68 mW, 0.29% | `make signoff` at 8974ae3 |
| Top power and IR drop | IR at most 2% | 148.7 mW with the tiles, 1.52% VDD and 1.85% VSS, fed at 16 um bump pads on a 50 um lattice | `make signoff` at 8974ae3 |

The SRAM models of the kit are abstract and characterized at the typical corner
only, so every timing, power and IR figure through an SRAM is an estimate.

## Closed and open

Closed: the specification and model, the full-size RTL at five lanes, the
self-checking testbench, both levels' constraints, the flow of both levels to
GDS with an ECO stage on the routed top, the sign-off of both levels, and the
hand-off views (`make handoff-top`, which also writes the tile's).

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff` on each and then our own checks: the layout checks of both levels,
flat timing, the clock figures, the four-state reset simulation, the scan shift
simulation through every chain of both levels, and the hand-off views. It took
77 minutes on 15 cores at commit 8974ae3. Our own checks were each seen to fail
on a broken input once (run records on the testbench and on the top's
sign-off).

Known weaknesses, each in its run record:

- Three mutants survive that no test at the ports can see (two in the top, one
  in the tile); the run record on the testbench gives the argument for each.
- At L = 3, which the RTL allows but we do not build, one-step waves come every
  137 cycles rather than 128.
- The top's own logic routes at 42,562 cells against the 15,000 of the
  estimate, about 10,000 of them hold buffers (most at the SRAM inputs, whose
  model asks about 50 ps of hold), so the macro has 280,290 routed cells
  against the requirements' 239,000.
- The IR figures assume the compute unit feeds the macro at 16 um bump pads on
  a 50 um lattice for each rail (integration notes, section Power).
- The sign-off's DRC runs on 225 of the top's 1,125 windows.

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
`make final-top` (through the ECO stage to GDS), `make handoff-top`,
`make supply-points` (copies the grid's feed points into the top's sign-off
configuration), `make flat-timing`, `make clock-figures` and `make pictures`. Each stage writes its database under `build/` and reruns only
when the content of its inputs changes.

The project needs:

- `signoff`, the sign-off command of the machine, which is the project's
  sign-off;
- the synthesis, layout and equivalence tools listed in `tools/README.rst`,
  which also says which tool runs each step;
- OpenROAD for the layout pictures, Verilator (run by `signoff`), Python 3 and
  the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
