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

Both levels pass the bars, and each survivor is still to be answered with a
better test or shown to change no output.

- Top, control: ``rtl/smu_reset_sync.sv:13``, ``u_rst_sync_pclk.stage_1_n``
  stuck at 1. The APB logic then leaves reset one ``pclk`` edge early. The
  interface specification fixes the edge (the third after ``presetn`` rises),
  so a check of the wait states of the first access after the release can see
  it. Not yet in the testbench.
- Top, control: ``rtl/smu_lane.sv:51``, a lane's reset stuck at 1 in the
  enable of its stage-1 clock gate. The stage registers then load every cycle,
  which only costs power unless a result depends on a held stage register. Not
  yet argued in full.
- Top, control: ``rtl/smu_feed.sv:119``, the feeder's reset term of
  ``tile_drn_valid`` stuck inactive. Not yet argued in full.
- Tile, all: ``rtl/smu_clock_gate.sv:9``, the clock of one weight-file pair's
  gate inverted (bank 1, pair 10). The pair is then written half a cycle early.
  A read of that pair in the cycle of its write would see the new weights, but
  the loader writes a bank only after the last block of its old step has read
  its weights, and a block of the new step is admitted only once its pairs are
  loaded, so no read meets a write of the same pair. We take this mutant as
  unobservable at the ports.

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
