Placement at five lanes
=======================

Both levels were placed at 943 ps from commit c9cc170 (five lanes, the loader's
catch-up in the top), with scan flops, clock gates, the Vt mix, 5% OCV and 28 ps
of uncertainty at SS and ideal clocks (``make place-tile views-tile place-top``).
The tile's views for the top were written from its placed database, each corner
in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Die
     - 106.92 x 72.09 um (7,708 um2)
     - 445.82 x 247.05 um (110,140 um2)
   * - Cells synthesized (registers)
     - 25,324 (3,271)
     - 22,823 (4,742), tiles and SRAMs apart
   * - Cells placed, taps apart
     - 26,775
     - 31,558 (8,770 of them buffers)
   * - Utilization
     - 53.4%
     - not a target at the top
   * - SLVT share
     - 11.6%
     - 8.8%
   * - WNS, TNS at SS
     - +50.2 ps, 0
     - +28.6 ps, 0
   * - Scan chains
     - 2 (1,635 and 1,636 flops)
     - two ``clk`` chains of 2,345 and 2,346 flops, one ``pclk`` chain of 47
   * - Layout check
     - 31 of 31 items passed
     - 73 of 73 items passed
   * - Early sign-off run
     - PARTIAL, lock, placement, exceptions, constrained and sdc passed
     - PARTIAL, the same five groups passed

The macro therefore has 8 x 26,775 + 31,558 = 245,758 placed cells, 3% over the
239,000 of the requirements.

Worst paths
-----------

In the tile the worst path runs from an issue register through read port 3 of
the weight file into lane 3's multiplier tree (slack +50.2 ps). Slack by read
port of the weight file is 53.4, 58.0, 53.9, 50.2 and 56.0 ps, and by port of the
accumulator file 84.1, 62.8, 82.2, 87.5 and 60.0 ps.

In the top the worst path runs from the read data of an activation SRAM through
the scanner's zero detect and admission count to the chip enable of the next
read (3_place.paths.txt)::

   0.0 ^ u_act_sram_1.u_mem/clk (fakeram_256x128)
   239.8 v u_act_sram_1.u_mem/rd_out[112] (fakeram_256x128)
   ...
   836.6 ^ u_act_sram_1.u_mem/ce_in (fakeram_256x128)
   28.4 slack (MET)

The SRAM's 240 ps clock-to-output comes from the kit's typical-only model, so
this slack is an estimate. The path is the admission loop that the
specification describes for the scanner, and it crosses about 60 um of the
spine. The next paths are the same loop into the other activation SRAMs (31.1,
33.0 and 35.5 ps).

Notes
-----

- The top has 8,770 buffers: 5,111 from slew repair, 1,871 from timing repair
  and 1,688 on long wires. They double the top's cell count against the 15,000
  of the estimate. Which nets carry them was not analysed yet. The likely place
  is the broadcast of the issue group from the feeder bands to the four tiles of
  each row, over about 220 um.
- The spine row is as long as four tiles but holds only 117 um of SRAM, so about
  a third of it stands empty (layout picture ``smu_top_placed.png``).
- The synthesis estimate of the top reports 115 ps missed on paths from
  ``presetn`` into the APB registers and 80 ps on the SRAM loop. Placed timing
  with real wires has both met, so the estimate is pessimistic there.
- Not run: the clock tree, routing and hold. These runs give setup at SS only.

Checks seen failing on a bad input
----------------------------------

- The layout check on a copy of the placed top's DEF with ``u_act_sram_1``
  turned to W (R90) failed with exit 1::

     MISS 1 macros turned off upright, such as ['u_act_sram_1.u_mem W']
     MISS u_act_sram_1.u_mem (W) turns its pins away from the centre

- The tile's floorplan stage, with a line naming a port that does not exist
  added to a copy of the tile's functional constraints, stopped::

     [WARNING STA-0366] port 'no_such_port' not found.
     2_1_floorplan: a constraint names nothing

- The tile's global placement stage, with the output budgets of ``drn_data*``
  taken out of a copy of the same constraints, stopped::

     Warning: There are 64 output ports missing set_output_delay.
     Error: global_place.tcl, 44 constraints leave gaps, see build/smu_tile/3_1_global.gaps.txt

Not tried on a bad input in this round: the supply check of the placement
stages.
