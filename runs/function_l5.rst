Testbench and mutants at five lanes
===================================

``make function-top`` and ``make function-tile`` ran ``signoff run --only
lock,design,bench,mutants`` at commit c9cc170 plus the tile's bench macros in
its sign-off configuration. The tile is tested where it stands, in the top's
testbench, through all eight copies.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all modules
     - Mutants, control logic
     - Time
   * - top
     - 15 of 15 items passed
     - 30 of 30 caught (one more proved equivalent and redrawn)
     - 17 of 20 caught (one more set aside by rule and redrawn)
     - 194 s bench, 394 s mutants
   * - tile
     - 14 of 14 items passed
     - 29 of 30 caught (one set aside by rule and redrawn)
     - 20 of 20 caught (two more proved equivalent and redrawn)
     - 196 s bench, 265 s mutants

The figures of the workload run are ``bench_lanes=5 bench_dense_step_cycles=25.62
bench_half_step_cycles=16 bench_cycles=8243 bench_load_step_cycles=32
bench_store_wave_cycles=128``, so the dense step ratio is 25.62 x 5 / 128 =
1.001.

Survivors
---------

Both levels pass the bars. Each survivor was then answered as follows.

- Top, control: ``rtl/smu_reset_sync.sv:13``, ``u_rst_sync_pclk.stage_1_n``
  stuck at 1. The APB logic then leaves reset one ``pclk`` edge early. The
  interface specification fixes that edge (the third after ``presetn`` rises),
  so an access set up in the first cycle after the rise sees exactly two wait
  states. The run ``reset_apb`` now checks that (commit 4916ef2). Rebuilt with
  this mutant on, it fails with
  ``CTRL right after presetn: 1 wait states, expected 2``, and with no mutant on
  all 11 runs pass.
- Top, control: ``rtl/smu_lane.sv:51``, the reset stuck at 1 in the enable of a
  lane's stage-1 clock gate (lane 1 of tile 6). No output can change. The gate
  is then always open, but the stage-2 registers load only when ``valid_t1`` or
  the reset is 1, and ``valid_t1`` means that the original gate was open at the
  previous edge too, so they load the same values. At a reset edge stage 2 may
  load other values, but ``sum_valid`` clears at that edge and rises again only
  at a ``valid_t1`` edge, which reloads stage 2. The accumulator file takes a
  lane's select and sums only through ``lane_valid & select & ~reset``. The
  mutant is a lost power-saving enable.
- Top, control: ``rtl/smu_feed.sv:119``, the feeder's reset term of
  ``tile_drn_valid`` stuck inactive. No output can change. The difference is
  one drain request at the tile pins in the cycle after the first reset edge,
  since the drain clears ``drain_valid`` at that edge and ``rst`` stays high for
  at least two edges. The tile takes that request together with its own reset,
  whose row gates write zeros, and its drain data register loads 0 through its
  reset branch.
- Tile, all: ``rtl/smu_clock_gate.sv:9``, the clock of one weight-file pair's
  gate inverted (bank 1, pair 10). The pair is then written half a cycle early.
  A read of that pair in the cycle of its write would see the new weights, but
  the loader writes a bank only after the last block of its old step has read
  its weights, and a block of the new step is admitted only once its pairs are
  loaded, so no read meets a write of the same pair.

The arguments for the last three were worked through by reading the RTL, and
the first two mutants were also rebuilt and run: both pass all 11 runs, as the
arguments predict. They stay survivors in the sign-off report, which the bars
allow for.

Earlier failures
----------------

These came up at four lanes, before the first landing, and were fixed in the
RTL then. Their logs were lost with the machine that ran them.

- The APB slave began an access only on ``psel`` with ``penable``, one cycle
  late against APB3, and the testbench's quick-access checks failed. It now
  starts the access on ``psel`` alone.
- A read of a ``clk``-domain register could tear when its request crossed a
  compute reset, and an acknowledge could repeat after the reset. The request
  synchronizer is no longer reset, and the request must be re-armed before it is
  acknowledged again.
- The mutant check could not start: with no mutant on, the bench failed on the
  RTL as Yosys reads it. The activation writer wrote its per-bank last-step
  mark through a variable part-select, which that reading got wrong. Each bank
  now has its own write.

Reset and scan shift simulations
--------------------------------

``make reset-sim`` starts the RTL of the top unknown, holds both resets for four
``pclk`` edges, releases them between edges and checks every control output at
every edge from three edges after each release. It then reads every APB register
and runs three one-step waves (the first without weights), checked bit-exact,
with odd rows zero so that their accumulator rows see only the reset and the
drain. On the RTL of commit bc58e99 it printed ``RESET SIM PASS: 218 checks`` in
about half a second. On a copy with ``|| reset`` taken out of the accumulator
row gate it printed ``RESET SIM FAIL: 64 of 218 checks failed``, and on a copy
without the reset of ``drain_valid`` ``RESET SIM FAIL: 11 of 27 checks failed``.

``make scan-sim`` shifts a pseudo-random sequence through every chain of the
placed netlists with ``scan_en`` and ``test_mode`` at 1 and both clocks at
10 ns. It takes the expected chain lengths from the stitching rule and the
inversions from the netlist. On the placed netlists of commit c9cc170 it printed
``SCAN SHIFT PASS: 2 chains, 1892 shift cycles`` for the tile (1,635 and 1,636
flops) and ``SCAN SHIFT PASS: 19 chains, 2602 shift cycles`` for the top. A
tile netlist with one flop skipped on chain 0 failed with 129 mismatches, and a
top netlist with the scan input of ``u_apb.ctrl[0]`` tied low with 1,279.
Both now run at the end of ``make ci``.
