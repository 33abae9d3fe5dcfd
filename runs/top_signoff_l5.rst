Top: grid, port buffers, scan enable and the sign-off from a clean checkout
===========================================================================

The third whole sign-off run of the top (commit 4eb8721, record
``top_route_l5.rst``) failed on the grid's via arrays, the static drop, the
scan-enable slew and the unbuffered ports. This record covers the fixes and
the runs after them, at five lanes and 943 ps.

Grid and drop
-------------

The stacked vias from the spine's M5 straps to M8, and from the tiles' M6
straps to M9, left landings on M6 and M7 as wide as the 1.6 um straps above
(M6.W.2 and M7.W.2 allow 0.64 um), and pdngen's V6 bar cuts stood 0.322 um
apart for 0.288 um bars, 34 nm where the deck asks 45 (V6.S.1-2-3). The stacks
now have at most five rows from M5 and two columns of bar cuts on a 0.34 um
pitch down to the tiles. We read the via definitions back from the database
before the run: M6 landings 0.51 um, M7 landings 0.628 um, bar gaps 52 nm.

The drop was 2.64% on VDD and 2.89% on VSS against the top's 2%. A trial with
OpenROAD's solver (our own script, not the sign-off's) on the routed top of
commit 4eb8721, with the cell powers of its sign-off run, showed where it came
from:

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - Worst drop (mV, VDD / VSS)
   * - 1.6 um straps every 12.5 um, one point a bump (as signed off)
     - 20.5 / 16.9
   * - 1.92 um straps every 6.25 um, one point a bump
     - 10.3 / 10.5
   * - the same, with the stacks cut for M6 and M7
     - 11.3 / 11.8
   * - M8, V8 and M9 without resistance
     - 4.6 / 4.5
   * - 1.96 um straps every 6 um, 16 um bump pads
     - 6.5 / 7.3

Most of the drop sits in M9 (0.4 ohm a square in sign-off) close to each feed
point, so a point on one strap per bump overstates it. We set the straps to
1.76 um, below the width from which the kit asks two cuts a via, every 6 um,
the densest pitch that keeps the 1 um spacing of wide metal, and feed the
analysis at 16 um landing pads, each rail's on a 50 um lattice, VSS 25 um east
of VDD. The grid stage writes the pads' points, and ``make supply-points``
copies them into the sign-off configuration. ``make signoff`` stops the top's
run while the two differ; the check was seen to fail on the old list, on a
malformed line and on one point moved by 1 nm.

Ports and scan enable
---------------------

``buffer_ports`` and ``repair_design`` leave a net under case analysis alone,
and the flow holds ``scan_en`` low. We release it for both in placement and
for the repair after the tree. The next whole run still found 69 pins over:
the timing repairs that follow see ``scan_en`` as a constant, and had sized one
tree buffer down to a BUFx2 for 58 scan-enable pins (0.44 ns). The tree's 228
buffers and 229 nets are now held after the tree stage (commit 9ca9145).

ECO on the routed top
---------------------

The first whole ``make signoff`` from a clean checkout (commit 92fa8b1, with
runs/signoff.csv of dd52b43 pulled in before the top's run) gave the tile
SIGNOFF PASS and the top SIGNOFF FAIL on one net::

   fail slew/func/SS: 10 pins over; worst _29220_/A2 0.3235 ns (at most 0.32)

An INVx1 in the fanout of ``test_mode`` drives 26 fF over 70 um. The flow holds
``test_mode`` constant, so its timer saw no slew there. The new stage
``5_1_eco`` releases both test inputs from case analysis, sizes each driver
that misses the slew limit to the next drive of its family, clears the wires of
the cells that move and routes again. On this layout it sized that INVx1 to an
INVx2, moved one neighbour, and left no slew miss and no router marker.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - SLVT
   * - 4eb8721 (before)
     - 39,461
     - +40.8
     - +12.6 / +7.9
     - 10.3%
   * - 8974ae3
     - 42,562
     - +47.8
     - +28.9 / +10.1
     - 6.0%

The port buffers add 685 cells. Most of the rest are hold buffers: the tree
stage inserted 4,967 and the routing stage 5,108, where the routing stage of
commit 4eb8721 added 3,403 cells in all. We did not find out why the routing
stage's hold repair needs more buffers now, and left it; the cell area grew by
0.35% (76,749 to 77,015 um2).

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Drop VDD / VSS
   * - fourth whole run of the top, on the new grid with the port buffers but
       without the held scan-enable tree
     - SIGNOFF FAIL: slew on 69 scan-enable pins (0.442 ns); drc and ir passed
       and their pending rows had to go
     - +36.9 / +10.9
     - 1.52% / 1.85%
   * - first ``make signoff`` from a clean checkout, commit 92fa8b1
     - tile SIGNOFF PASS, top SIGNOFF FAIL on one net's slew (above)
     - top +39.9 / +9.3
     - 1.52% / 1.85%
   * - ``make signoff`` from a clean checkout, commit 8974ae3
     - SIGNOFF PASS for ``smu_tile`` (27 checks) and ``smu_top`` (30 checks)
     - tile +34.7 / +8.0, top +39.9 / +9.3
     - tile 0.29%, top 1.52% / 1.85%

The slacks are the worst over SS, TT and FF in both modes, hold at FF. The top
counts each tile with the 9.68 mW of its own run (148.7 mW in all). Clock skew
at the top is 44.8 ps and port skew 20.7 ps against 47.2 ps. Between runs the
layouts were bit for bit the same: the clean checkout's top GDS equalled the
working build's. Short excerpts are in ``signoff_smu_tile.txt`` and
``signoff_smu_top.txt``. The --record run that renewed ``signoff.csv`` for the
new layout (commit dd52b43) counted the tiles at their Liberty power only, so
the power figure of the last whole run was kept there.

Flat timing
-----------

``make flat-timing`` on the rebuilt top before the ECO (commit 92fa8b1's
layout; the ECO changes one inverter) passes in all four sessions. Holding the
scan enable at the scan flops' own pins, and leaving the clock gates' test
enables free, lets OpenSTA time the gated registers in shift mode, which it did
not before.

The same checks ran again in ``make signoff`` at commit 8974ae3, after the ECO,
with the same figures:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Out of the tiles, setup / hold (ps)
   * - SS, functional
     - +28.5
     - +21.6
     - +283.6 / +65.9
   * - SS, shift
     - +424.8
     - +21.6
     - +4,440.7 / +65.9
   * - FF, functional
     - +205.1
     - +8.4
     - +533.7 / +32.6
   * - FF, shift
     - +661.6
     - +8.4
     - +4,686.2 / +32.6

The worst hold inside the tiles is +8.4 ps at FF flat, against +8.0 ps in the
tile's own sign-off. ``make clock-figures`` in the same run: insertion from
``clk`` to all 30,877 flops and SRAMs, tiles included, 334.6 to 391.0 ps at SS
(late derate), skew 56.4 ps; ``pclk`` 103.3 to 105.4 ps over 49 flops. The
reset simulation (218 checks), the scan shift through both chains of the tile
and all 19 chains of the top, the layout checks (31 and 73 items) and the
hand-off views of both levels passed in the same run, which took 77 minutes.

Not checked
-----------

- The deck runs on 225 of the die's 1,125 windows in each sign-off run. The
  other windows are not checked.
- The bump pads are our assumption of the compute unit's feed. The integration
  notes state it, and a sparser feed raises the drop.
- The flow's own reports after routing read estimates in the route stage
  (its extraction does not reach the timer there); final.tcl reads the SPEF
  and its figures are the extracted ones.
