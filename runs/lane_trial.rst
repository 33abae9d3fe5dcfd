Lane trial
==========

The plan sets L, the lane count of a tile, after the first synthesis so that the
tile comes nearest 28,000 cells. We synthesized the tile at every allowed L from
the RTL of commit fc7ede4, with only ``smu_pkg::LANES`` changed, and placed the
two candidates nearest the estimate through the tile's own flow
(``make synth-tile`` and ``make place-tile``).

.. list-table::
   :header-rows: 1

   * - L
     - Synthesized cells
     - Registers
     - Cell area (um2)
     - Placed cells
     - Placed WNS at SS (ps)
     - From 28,000 at synthesis
   * - 3
     - 16,895
     - 2,825
     - 2,353
     - not placed
     -
     - -39.7%
   * - 4
     - 21,796
     - 3,048
     - 2,935
     - 22,880
     - +55.4
     - -22.2%
   * - 5
     - 25,324
     - 3,271
     - 3,489
     - 26,775
     - +50.2
     - -9.6%
   * - 6
     - 30,527
     - 3,494
     - 4,109
     - 32,252
     - +14.3
     - +9.0%

Synthesis reports (``1_synth.log``) at L = 5 and L = 6::

   [FLOW-040] 25324 cells, 3271 of them registers, area 3488.6; the clock of 943 ps is met with 3 ps to spare
   [FLOW-040] 30527 cells, 3494 of them registers, area 4108.8; the clock of 943 ps is met with 3 ps to spare

At synthesis L = 5 and L = 6 lie 2,676 and 2,527 cells from the estimate, which
is no real difference. The requirements state the macro as about 239,000 placed
cells in eight tiles and the top. Placement adds about 6% to the tile (buffers
and the scan swap), and the top's own logic placed at 31,196 cells, so L = 5
gives 8 x 26,775 + 31,196 = 245,400 and L = 6 gives 289,200. We set L = 5. It also
keeps 36 ps more slack on the worst read port of the weight file than L = 6 has.

At L = 5 a dense step takes 25.62 cycles in the workload run (ratio 1.001
against the limit of 1.01), and the half-zero step 16.00 cycles.

Not done: L = 3 and L = 4 were not placed at L = 5's RTL again, and the top was
placed only at L = 4 and L = 5.
