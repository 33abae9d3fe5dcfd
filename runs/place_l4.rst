First placed runs at four lanes
===============================

Both levels were placed at 943 ps from the RTL of commit fc7ede4 at L = 4, with
scan flops, clock gates, the Vt mix, 5% OCV and 28 ps of uncertainty at SS. The
build folder of these runs was lost with its machine, so only the figures below
remain, taken from the stage reports at the time.

Tile
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 98.55 x 66.42 um
   * - Cells, synthesized and placed
     - 21,796 and 22,880 (3,048 registers)
   * - Utilization, SLVT share
     - 53.5%, 12%
   * - WNS, TNS at SS, ideal clock
     - +55.4 ps, 0
   * - Slack by weight-file read port
     - 72.3, 63.2, 64.2, 58.3 ps
   * - Slack by accumulator port
     - 100.2, 67.1, 82.8, 99.1 ps
   * - Scan chains
     - 2 x 1,524 flops

The placed netlist was proved equal to the RTL.

Top
---

The first top floorplan gave the scheduler a centre column of 26 um between the
two inner activation SRAMs. A trial global route of that placement overflowed
257 gcell edges, all in and around that column, where the scheduler's window
logic meets the feeder bands of both tile rows. We widened the column to 60 um,
which takes the scheduler and the scanner with room for the band wires, and the
trial route then had no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - 26 um centre column
     - 60 um centre column
   * - Die
     - not kept
     - 412.99 x 234.90 um (97,012 um2)
   * - Top cells, synthesized and placed
     - not kept
     - 19,024 and 26,697
   * - SLVT share
     - not kept
     - 3%
   * - WNS at SS after placement
     - not kept
     - +45.4 ps
   * - Trial global route overflow
     - 257 gcell edges
     - 0
   * - WNS and hold WNS after the trial route
     - not kept
     - +12.4 ps and +7.4 ps

The trial route was run by hand on the placed database and is not yet a stage of
the flow. The layout check passed all 73 of its items on the 60 um floorplan.
