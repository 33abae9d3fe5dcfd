The tile's clock tree and routing
=================================

The tile went from its placed database to GDS at commit bd31a99
(``make final-tile``, eight threads, about one minute from placement). A second build from the same inputs gave an
identical DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF / SS (ps)
     - Cells
     - Utilization
     - SLVT
   * - Placed, ideal clock
     - +50.2 / 0
     - not timed
     - 26,775
     - 53.4%
     - 11.6%
   * - Clock tree, repaired
     - +32.5 / 0
     - +10.0 / +24.9
     - 29,315
     - 56.6%
     - 12.7%
   * - Global route, estimated wires
     - +19.5 / 0
     - +10.3 / +25.5
     - 29,716
     - 57.3%
     - 8.2%
   * - Routed and extracted, filled
     - +25.0 / 0
     - +8.4 / +21.6
     - 29,716
     - 57.3%
     - 8.2%

Clock tree
----------

The tree has 325 buffers (BUFx4, BUFx8 and BUFx12f in SLVT) over at most seven
levels, built with a skew bound of 25 ps. At the flops, at SS after routing::

   clock_insertion_nominal_ss_ps min 158.9 max 178.4 mean 168.6 skew 19.5 flops 3271
   clock_insertion_late_ss_ps min 173.0 max 194.6 mean 183.8 skew 21.6 flops 3271

The plan allowed about 260 ps inside the tile, so the specification's clock
split now gives the top's tree up to 400 ps with the derate to the tile's clock
pins. The router's own skew report counts the clock gates' clock pins as sinks
and prints 132 ps, so the skew is measured at the flops instead.

Repair added about 2,790 hold buffers, 2,578 of them at the tree stage, most on
scan links (1,941 scan inputs were under the 10 ps margin) and behind the input
pins. They take the utilization from 53.4% to 57.3%. Stitching each chain
within the leaf clusters of the tree would cut them, and we leave that for the
next round.

Routing
-------

Global routing used capacity adjustments of 0.5 on M2, 0.3 on M3 and 0.2 on M4
to M6, and had no overflow. Detailed routing went from 3,297 violations at its
first pass to 0 at its sixth, with no wiring faults and no antenna violations
(the kit's LEF has no antenna rules, so the last figure says little).

The worst routed path at SS runs from an issue register through read port 1 of
the weight file into lane 1's multiplier tree (``final.paths.txt``)::

   185.3 ^ g_issue[1].blk_q[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   ...
   1023.6 ^ g_lane[1].u_lane.carry_t1[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Slack by read port of the weight file is 39.5, 25.0, 34.5, 37.8 and 36.5 ps, and
by port of the accumulator file 55.4, 40.5, 49.3, 32.2 and 38.0 ps.
