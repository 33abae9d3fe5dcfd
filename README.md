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

The design is not signed off. The tile `smu_tile` is routed and its whole
sign-off run gives SIGNOFF PASS (`runs/signoff_smu_tile.txt`). The top
`smu_top` is routed to GDS at 943 ps, and its whole sign-off run fails on the
items listed in `signoff/pending` (`runs/signoff_smu_top.txt`). The RTL is not
frozen.

Figures below are from the runs named, as the run records in `runs/` say
(`runs/runs.rst` is the table).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock at SS with 5% OCV and 28 ps uncertainty | 943 ps | routed, signed off: tile setup +34.7 ps, hold +8.0 ps; top setup +49.9 ps, hold +5.96 ps | tile and top sign-off runs |
| Placed timing before the first full pass | within 5% of 943 ps | tile WNS +50.2 ps, top +28.6 ps | tile-l5-place, top-l5-place |
| Dense step time x L / 128 | at most 1.01 | 1.001 (25.62 cycles at L = 5) | testbench run `workload` |
| Half-zero step | recorded | 16.00 cycles | testbench run `workload` |
| Weight-loading dense step | 32 cycles | 32.00 cycles | testbench run `loading` |
| Lanes a tile | 3 to 6, nearest 28,000 cells | 5 (25,324 cells synthesized, 26,775 placed) | lane trial |
| Placed cells, whole macro | about 239,000 | 245,758 placed (8 x 26,775 + 31,558), 277,189 routed (8 x 29,716 + 39,461) | placement and routing runs |
| SLVT share | at most 32% of cells | tile 8.2%, top 10.3% (routed) | tile-l5-route, top-l5-route |
| Insertion delay, clk pin to every flop and SRAM | at most 595 ps | 328.4 to 403.2 ps over 30,877 sinks | `make clock-figures` |
| Skew over the same sinks | 100 ps | 74.8 ps | `make clock-figures` |
| Flat timing, both levels with parasitics | no negative slack | functional mode: setup +28.5 ps, hold +6.6 ps at SS and +4.1 ps at FF; shift mode cannot time paths out of the tiles (listed) | `make flat-timing` |
| Tile outline | about 3:2 at 54% | 106.92 x 72.09 um (1.48:1), 53.4% placed, 57.3% routed | tile-l5-place, tile-l5-route |
| Top outline | the plan's 430 x 200 um, SRAMs upright | 445.82 x 247.05 um (110,140 um2) | top-l5-place |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 98.7% and 97.9% | sign-off runs |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 18 of 20, tile 29 of 30 and 20 of 20 | sign-off runs |
| Tile power and IR drop | IR at most 1% | 9.68 mW, 0.29% | tile sign-off |
| Top IR drop | at most 2% | 2.64% VDD, 2.89% VSS (listed) | top sign-off |

The SRAM models of the kit are abstract and characterized at the typical corner
only, so every timing, power and IR figure through an SRAM is an estimate.

## Closed and open

Closed: the specification and model, the full-size RTL at five lanes, the
self-checking testbench, both levels' constraints, the flow of both levels to
GDS, the tile's sign-off, and the tile's hand-off views (`make handoff-tile`).

Open: the top's sign-off misses in `signoff/pending` (the power grid's via
arrays and IR drop, slew on the scan-enable nets, buffers at the ports), our own
checks' misses listed there too, the top's hand-off views, and RTL freeze.
`make signoff` rebuilds both levels to GDS and runs `signoff` and our own
checks. Its steps were run one by one for the figures above, not yet as one run
from a clean checkout.

Our own checks beside `signoff`: `make reset-sim` (the four-state reset
simulation of the RTL) and `make scan-sim` (a shift through every scan chain of
both levels' placed netlists) both pass, and each was seen to fail on a broken
copy (run record: testbench and mutants at five lanes).

Known weaknesses, each in its run record:

- Three mutants survive that no test at the ports can see (two in the top, one
  in the tile); the run record on the testbench gives the argument for each.
- At L = 3, which the RTL allows but we do not build, one-step waves come every
  137 cycles rather than 128.
- The top's own logic placed at 31,558 cells against the 15,000 of the
  estimate, 8,770 of them buffers, and routed at 39,461 with its hold buffers
  (most at the SRAM inputs, whose model asks about 50 ps of hold).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs,
in this order:

- `signoff run` on both levels with `--only lock,design,bench,mutants` (the
  locked limits, the design lists, the testbench on the RTL, and the mutants);
- the tile's flow through placement, the equivalence check of the placed
  netlist against the RTL, the layout check `scripts/check_layout.py` and
  `signoff run --early` on the placed tile;
- the top's flow through placement with the tile's views, the layout check and
  `signoff run --early` on the placed top;
- the four-state reset simulation and the scan shift simulation.

`make final-tile` takes the tile on to GDS, and its views for the top then come
from the routed tile.

Other targets: `make place-tile`, `make views-tile`, `make place-top` and
`make pictures`. Each stage writes its database under `build/` and reruns only
when the content of its inputs changes.

The project needs:

- `signoff`, the sign-off command of the machine, which is the project's
  sign-off;
- the synthesis, layout and equivalence tools listed in `tools/README.rst`,
  which also says which tool runs each step;
- OpenROAD for the layout pictures, Verilator (run by `signoff`), Python 3 and
  the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
