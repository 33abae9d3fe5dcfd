========
Releases
========

After release 1.1
=================

Main carries one design change since release 1.1, and no release has been made
of it yet.

- The command queue keeps a slot until every reader has passed it: the
  activation writer, the weight writer, the loader, the result stream and the
  return of the wave's last beat. Releases 1.0 and 1.1 freed the slot on the
  return alone. A loading wave returns before the tail of its set when its last
  step is sparse or zero, and with eight commands behind it the next command
  overwrote the slot that the loader still read. The unit then hung, or later
  waves computed with zero weights.
- The top was laid out again with the change; the tile keeps release 1.1's
  layout. ``make signoff`` at 49027c5 gave SIGNOFF PASS at both levels, with
  our own checks passing, and ``signoff run --release`` gave SIGNOFF PASS at
  both levels on that layout. The whole run and twelve further DRC draws saw
  876 of the top's 1,125 windows (78%), with no marker outside the stock
  classes.
- Figures that moved at the top: setup +66.6 ps and hold +12.7 ps at sign-off;
  flat hold +21.1 ps at SS and +2.8 ps at FF; insertion 300.8 to 377.0 ps and
  skew 76.2 ps; SLVT 4.2%; 238,788 routed cells and 6,901 hold cells; the macro
  125.7 mW on the workload. The throughput figures, the tile's figures, the
  outline and the pins are unchanged (run record on the command queue).
- ``make port-timing`` reports the clock arrival that the port budgets count
  from, and the clock figures count each SRAM once.

Release 1.1
===========

Release 1.1 of Gaiban-SMU is commit 90f0975, a power release at the clock,
outline, limits and function of release 1.0. ``make signoff`` rebuilt both
levels from a clean checkout of the same design at 82ceb6e, and at ee6fb8e,
which only takes the met goals off the pending list, it ran the sign-off and
our own checks again on that layout. Both levels gave SIGNOFF PASS with the
release's own power goals. Our own checks passed but the tile's layout check,
which failed on the utilization of the kept core; 90f0975 makes that shortfall
a listed waiver, and the check then passed on the same layout.
``signoff run --release`` gives SIGNOFF PASS at both levels. The hand-off views
are built as for release 1.0, and the view and edge checks passed.

What changed
------------

- A clock gate (``ICGx5``) in front of each SRAM, open with ``ce_in`` at the
  weight and result SRAMs and with a write or the scanner's early read request
  at the activation SRAMs (design review rows P1 to P6).
- The activation writer's 512 zero bits in 32 groups behind clock gates
  (rows P7 to P9), with an assertion that every write lands.
- Leaf clusters of up to 64 sinks in both clock trees.
- Radix-4 recoding of the activations in the lanes, 16 partial products a
  column, and the T1 register at one carry-save pair, 69 flops a lane for 124
  (rows P10 to P14). The lanes pass the accumulator a row number.
- The weight file's write word reaches only the group of four pairs that is
  written (rows P16 to P18), with an assertion that a pair keeps its weights
  in every cycle that does not write it.
- The tile keeps release 1.0's core, so the top's outline is unchanged.
- Every top port keeps its buffer through repair, and the final stage stops on
  a port without one; scan chain ends are traced from the scan outputs.
- ``make power-breakdown``, ``make power-estimate-tile``/``-top`` and
  ``make lane-sim``.

Power before and after
----------------------

On the same workload at the typical corner (run record on power):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - Tile
     - 9.444
     - 8.494
   * - Tile lanes, accumulator, weight file
     - 4.47, 2.46, 0.64
     - 4.05, 2.36, 0.41
   * - Tile clock tree, registers, logic, repair buffers
     - 1.233, 2.535, 4.717, 0.601
     - 1.003, 1.986, 4.673, 0.529
   * - Eight tiles
     - 75.55
     - 67.95
   * - SRAMs, Liberty
     - 24.68
     - 13.57
   * - SRAMs, fixed figures
     - 29.00
     - 29.00
   * - Top's own cells without the SRAMs
     - 16.44
     - 15.39
   * - Macro
     - 145.67
     - 125.91

The goals were 8.50 mW for the tile and 131.1 mW for the macro, both 10% under
release 1.0, and both are met.

Figures that moved
------------------

From ``make signoff`` at ee6fb8e: tile setup +39.1 ps and hold +2.1 ps, top
setup +57.8 ps and hold +13.0 ps; flat setup +35.3 ps and hold +25.9 ps at SS,
hold +12.1 ps at FF; insertion 286.9 to 385.5 ps and skew 98.6 ps (limit 100);
SLVT 4.1% in the tile and 3.7% at the top; drop 0.25% in the tile, 1.33% and
1.63% at the top; 238,735 routed cells; 6,528 hold cells. The tile is placed at
50.3% in the core of release 1.0, against the requirements' 54%. DRC: with
ten further draws on the tile and 34 on the top, the runs saw all 88 of the
tile's windows and 1,094 of the top's 1,125 (97%), with no marker outside the
stock classes. Of the top's 31 windows not seen, 22 lie over the tiles and 9
over its own cells (run record on power, section Rebuilt on a new machine).

On a new machine, ``make signoff`` from a clean checkout at a146184, which
changes the flow only in a comment, rebuilt the same layout: SIGNOFF PASS at
both levels, every figure that the sign-off records as at ee6fb8e, and our
own checks passing.

What failed, and what was not checked
-------------------------------------

The failures on the way are in the run record on power. Beyond release 1.0's
list below, the SRAM saving rests on the kit's abstract SRAM model and is an
estimate, glitch power is not counted, and the DRC windows of the top that the
draws did not reach were not checked. The tile's hold slack at sign-off is
+2.1 ps, against +11.7 ps in the first round, which leaves no room for a
change of the routed tile without a new hold repair.

Release 1.0
===========

Release 1.0 of Gaiban-SMU is the ``smu_top`` hard macro at commit
4f28bac: eight copies of the hardened tile ``smu_tile`` (five lanes
each), eight SRAMs and the top-level logic, at 943 ps in ASAP7. Its layout is
the one that ``make signoff`` built from a clean checkout at 4f28bac, which
gave SIGNOFF PASS at both levels with our own checks passing. ``signoff run
--release`` then passed on both levels. Later commits of the release add records,
documents and the target that draws further DRC windows, and change no stage of
the flow.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff`` from
the signed-off databases and checks that they agree.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Files
     - Built by
   * - GDS
     - ``smu_top.gds``, ``smu_tile.gds``
     - ``flow/common/gds.py`` on each level's routed DEF, the tiles merged into
       the top; the SRAMs are LEF outlines, since the kit has no SRAM layout
   * - LEF abstract
     - ``smu_top.lef``, ``smu_tile.lef``
     - the router's abstract of the final database
   * - Liberty
     - ``smu_top_ss.lib``, ``smu_top_ff.lib``, ``smu_tile_{ss,tt,ff}.lib``
     - the router's timing model of the final database, one corner a session,
       under the clocks alone
   * - Netlist
     - ``smu_top.v``, ``smu_tile.v``
     - the final stage of each level
   * - SPEF
     - ``smu_top.spef``, ``smu_tile.spef``
     - the final stage's extraction
   * - SDC by mode
     - ``smu_top_func.sdc``, ``smu_top_shift.sdc`` and the tile's
     - ``flow/common/mode_sdc.tcl``: each sign-off mode's constraints written
       out against the routed level
   * - Pin order
     - ``smu_top_pins.csv``, ``smu_tile_pins.csv``
     - ``scripts/pin_order.py`` on the routed DEF
   * - Edge clearance
     - ``edge_clearance.txt``
     - ``scripts/edge_clearance.py`` on the top's GDS

``scripts/check_views.py`` holds each level's LEF, Liberty views, netlist and
pin order to the same ports and directions and the LEF's size to the die's.

Figures against the targets
---------------------------

From ``make signoff`` at 4f28bac unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Target
     - Requirement
     - Measured
   * - Clock
     - 943 ps at SS, 5% OCV, 28 ps uncertainty
     - tile setup +31.7 ps, hold +10.5 ps; top setup +58.0 ps, hold +13.1 ps
   * - Flat timing over both levels
     - no negative slack
     - both modes: setup +27.8 ps and hold +22.5 ps at SS, hold +10.5 ps at FF
   * - Insertion, ``clk`` pin to every flop and SRAM
     - at most 595 ps
     - 296.3 to 379.9 ps at SS, late
   * - Skew over the same sinks
     - at most 100 ps
     - 83.6 ps, the weight and result SRAMs two stages early on purpose
   * - Dense step time x L / 128
     - at most 1.01
     - 1.001 (25.62 cycles at L = 5)
   * - Half-zero step, weight-loading step
     - recorded, 32 cycles
     - 16.00 and 32.00 cycles
   * - Cells, whole macro
     - about 239,000
     - 245,754 placed, 256,664 routed
   * - SLVT share
     - at most 32% of cells
     - tile 6.6%, top 12.1%
   * - Tile outline
     - about 3:2 at 54%, at most 7,715 um2
     - 106.92 x 72.09 um, 7,708 um2, 53.4% placed
   * - Top outline
     - at most 110,150 um2
     - 445.82 x 247.05 um, 110,141 um2
   * - Static drop
     - tile 1%, top 2%
     - tile 0.28%; top 1.48% VDD, 1.81% VSS (estimate through the SRAMs)
   * - Power on the sustained workload at TT
     - recorded
     - tile 9.44 mW, macro 145.7 mW (estimate through the SRAMs)
   * - Register-file read ports
     - report each
     - worst through a port +36.3 ps, from storage +73.1 ps
   * - Register files' share of the tile
     - report
     - weight file 10.8%, accumulator file 17.0% of the die
   * - Coverage
     - 90% of lines and branches
     - tile 100% and 100%, top 98.7% and 97.9%
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - tile 29 of 30 and 20 of 20, top 30 of 30 and 18 of 20
   * - DRC
     - no class beyond a stock block's
     - no marker outside the stock classes, in 36 of the tile's 88 windows and
       225 of the top's 1,125 a run

Known weaknesses
----------------

- Three mutants survive, two at the top and one in the tile, which no test at
  the ports can see (run record on the testbench).
- The SRAM models are abstract and typical-only. Every timing, power and drop
  figure through an SRAM is an estimate, and the GDS has no SRAM layout.
- The sign-off's DRC samples windows of each die. The whole run and four further
  draws on each level saw 74 of the tile's 88 windows (84%) and 564 of the top's
  1,125 (50%) on release 1.0, all without a marker outside the stock classes; the release runs
  drew the first run's windows again (run record on the release runs).
- Registers behind the stream inputs still carry hold cells: their budgets allow
  no hold time at the mean clock arrival, and they are clocked after it (run
  record on the closure at cause).
- The macro has 256,664 routed cells against the requirements' 239,000.
- The drop figures assume bumps with 16 um pads on a 50 um lattice for each
  rail (integration notes, section Power).
- At L = 3, which the RTL allows but we do not build, one-step waves come every
  137 cycles rather than 128.
- The spine row is a third empty at its ends (specification, section Cells and
  area).

Not checked
-----------

- LVS at device level: the kit has no LVS deck, so sign-off traced the GDS's
  metal and vias to the cells' pins.
- Antenna rules: the kit's technology LEF has none.
- Crosstalk, electromigration and dynamic drop: no target asks for them and no
  run measured them.
- Timing with the SRAMs at SS and FF: their models are typical-only, derated by
  10% in the constraints.
- Placement of the 144 copies in the compute unit: the integration notes give
  the clearances from the LEF's spacing rules, and no DRC ran on abutted copies.
