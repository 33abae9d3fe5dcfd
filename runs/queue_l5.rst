Command queue: a slot for every reader, and the top laid out again
==================================================================

Releases 1.0 and 1.1 could hang, or compute a wave with zero weights, when a
loading wave returned before the tail of its weight set while eight commands
stood behind it. This record follows the mend from the testbench to a new
layout of the top and its sign-off. The tile is not touched.

The defect
----------

The command queue freed a slot when the wave's last result beat was taken, and
its ready register counted only the write pointer's distance from the return
pointer. The weight writer and the loader read the slot of a loading command
until its whole set is stored and loaded. A loading wave returns once the pairs
that its nonzero blocks meet are loaded, which is before the end of its set
when its last step is sparse or zero. With eight commands behind it, the next
command was written into the slot that the loader and the writer still read:
the loader finished the set with the new command's step count and load bit, so
its step, bank and read counts went wrong (a later wave computed with zero
weights), and the writer's overwrite rule then compared against a sequence
number that had moved on and never freed the rest of the set (``wgt_tready``
and ``act_tready`` stayed low).

The locked testbench's run ``sparse`` now ends with both cases. With the locked
copy and the RTL of ef13bc8 it failed in the simulator (seed 1): wave 33's
results were wrong from its first beat, and the run stopped after 20 errors.

The mend
--------

``cmd_ready`` now rises only while every reader of the queue, the activation
writer, the weight writer, the loader and the result stream, and the returns,
stays less than the queue's depth behind the write pointer (aeeca63). A new
assertion fires when a command is written into a slot that a reader has not
passed. On a copy of the mended RTL with the old ready rule put back, the
assertion fired and the run failed; on the mended RTL the run ``sparse``
passed.

``make function-top`` on the mended RTL passed lock, design, bench (15 of 15),
mutants and coverage, with the workload's figures unchanged:
``bench_dense_step_cycles=25.62 bench_half_step_cycles=16 bench_cycles=8243
bench_load_step_cycles=32 bench_store_wave_cycles=128``, so the rule added no
wait in the throughput runs. The two
control survivors at the top are the ones that the run record on the testbench
answers (the lane's stage-1 gate enable and the feeder's drain-valid reset);
their line numbers moved with release 1.1.

The locked row was first kept in ``tb/pending``, and the first ``make signoff``
stopped both sign-off runs with "there are two lists of open items, tb/pending
and signoff/pending; keep one". The row went to ``signoff/pending`` in the
commit that takes the locked testbench (206ba27) and out again with the mend.

The layout
----------

The tile's sources did not change. Its layout stages ran on the new machine
from the committed sources and gave the same sign-off figures as release 1.1
(``runs/signoff.csv`` unchanged for ``smu_tile``).

The top was laid out again from synthesis with the flow as it stands, with no
setting changed. Against the layout of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Now
   * - Synthesized cells of the top's own logic (sign-off)
     - 23,043
     - 23,117
   * - Cells placed, routed
     - 31,737, 33,655
     - 31,810, 33,708
   * - Scan flops of chains 16 and 17
     - 2,345 and 2,346
     - 2,346 and 2,346
   * - Hold cells
     - 2,008
     - 2,381
   * - Wire length (sign-off)
     - 710,336 um
     - 702,356 um
   * - Setup and hold slack at sign-off
     - +57.8 ps, +13.0 ps
     - +66.6 ps, +12.7 ps
   * - Power at TT with the tiles
     - 125.91 mW
     - 125.67 mW

By the RTL, the one flop more is the top bit of the result stream's tag
pointer: the ready rule reads it, and nothing read it before (the old netlist
was not at hand to compare). The router ended with 0 violations. The ECO stage found
no driver over the slew limit and left setup +52.9 ps and hold +34.8 ps at SS,
hold +14.2 ps at FF, in the flow's own timing. The hold cells by the class of
the ends that they delay (``make hold-cells``): SRAM data 1,220, SRAM address
22, scan links 308, other registers 820, mixed 11.

Sign-off
--------

``make signoff`` at 49027c5, whose layout stages were already up to date, gave
SIGNOFF PASS for ``smu_tile`` and ``smu_top`` and recorded the figures in
``runs/signoff.csv`` (``runs/signoff_smu_tile.txt``,
``runs/signoff_smu_top.txt``). It took 85 minutes. Our own checks passed:

- layout checks: tile 32 passed and 1 waived (the utilization of the kept
  core), top 73 passed;
- flat timing, both modes: setup +35.3 ps and hold +21.1 ps at SS, hold +2.8 ps
  at FF (``act_tdata[233]`` into its input register; release 1.1: +25.9 ps and
  +12.1 ps);
- clock figures: insertion 300.8 to 377.0 ps at SS with the late derate, skew
  76.2 ps (release 1.1: 286.9 to 385.5 ps and 98.6 ps);
- port timing (``make port-timing``, new here): the reference registers'
  arrival is 319.4 ps at SS and 205.7 ps at FF for ``clk``, 98.4 ps and 59.6 ps
  for ``pclk``;
- register files, power breakdown (parts equal to the sign-off's 8.494 and
  125.675 mW), reset simulation (218 checks), lane bench, scan shift through
  all 19 chains of the routed netlists (tile chains 1,468 flops, not inverting;
  chains 16 and 17 2,346, not inverting; chain 18 47, inverting), and the
  hand-off with its view and edge checks.

The clock figures counted the eight SRAMs twice, once among the top's flops,
since their Liberty models make them registers: 28,198 sinks. 4775ef0 counts
them once, and ``make clock-figures`` on the same layout gave 28,190 sinks with
the same insertion range and skew, the top's flops at 328.7 to 362.0 ps.

``make port-timing`` reads the functional constraints in a session of one
corner, as the sign-off does, and takes the reference register that they
choose. It stopped as it should on an unknown corner and on a copy that reads
the constraints before the tree is marked as built, where the constraints
give no reference register.

Release runs
------------

``signoff run --release`` on this layout, each level with its own ``--out``,
gave SIGNOFF PASS for ``smu_top`` (at 4775ef0, 30 checks passed) and
``smu_tile`` (at 6e28407, 28 passed), the record check comparing with the
figures that ``make signoff`` had just recorded (``runs/release_smu_top.txt``,
``runs/release_smu_tile.txt``).

DRC windows
-----------

The sign-off and release runs checked 225 of the top's 1,125 windows on this
layout. Twelve further draws on the top (``make -j3 drc-draws
DRC_LEVELS=smu_top DRC_SEEDS="1 2 ... 12" DRC_CORES=5``, from 6e28407 on, three
at a time on five cores each, the first three on four cores beside the tile's
release run and CI) took 1,611 to 2,370 s each. Every draw's DRC check passed,
with 119,640 to 128,713 markers a draw in the stock classes and none outside
them. With the whole run they saw:

.. list-table::
   :header-rows: 1

   * - Windows of ``smu_top``
     - Seen
     - Not seen
   * - all
     - 876 of 1,125 (78%)
     - 249
   * - over the tiles
     - 521 of 704 (74%)
     - 183
   * - over the top's own cells
     - 280 of 340 (82%)
     - 60
   * - over the SRAMs
     - 75 of 81 (93%)
     - 6

New windows fell from 112 in the first draw to 27 in the twelfth. The windows
not seen were not checked. The tile's layout is the one that the draws of the
run record on power covered in all 88 windows; this build gave the same
recorded figures and the same placed picture, and its GDS was not compared
with that build's.

Not done
--------

- The top was laid out again rather than mended by an ECO on the released
  database, which this machine did not have.
- 249 of the top's 1,125 DRC windows were not drawn on this layout.
- Flat hold at FF is +2.8 ps, on the stream input registers that the README
  lists as clocked after the mean arrival; it was left as it is.
