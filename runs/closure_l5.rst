Closure at cause: hold cells, scan constraints, extraction and checks
=====================================================================

The first full pass (``make signoff`` at 8974ae3) signed off both levels, but
several of its fixes were made by force or left for later. This record takes
each back to its cause, at five lanes and 943 ps. The outline goals of RTL
freeze (tile 7,715 um2, top 110,150 um2) joined the locked limits first; no
outline changed.

Hold cells by class
-------------------

``make hold-cells`` (``scripts/hold_buffers.tcl``) follows each cell that the
hold repair added, through later buffers and inverters, to the pins that check
hold, and counts it by their class. Before any change, on the routed databases
of the run at 8974ae3:

.. list-table::
   :header-rows: 1

   * - Class of end
     - Top before
     - Top after
     - Tile before
     - Tile after
   * - SRAM data pins
     - 3,959
     - 1,000
     - 0
     - 0
   * - SRAM address and enable pins
     - 89
     - 14
     - 0
     - 0
   * - Scan links (SI pins)
     - 2,738
     - 332
     - 2,115
     - 270
   * - Other, mostly registers behind input ports and tile outputs
     - 2,907
     - 1,393
     - 681
     - 272
   * - Ends of several classes
     - 382
     - 8
     - 0
     - 0
   * - All hold cells
     - 10,075
     - 2,747
     - 2,796
     - 542
   * - Their area
     - 842.7 um2
     - 206.3 um2
     - 227.7 um2
     - 40.9 um2
   * - Their power in the sign-off run
     - 1.40 mW
     - 0.30 mW
     - 0.32 mW
     - 0.045 mW

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area (sign-off)
     - Power (sign-off, TT)
     - Setup (sign-off)
     - Hold (sign-off)
   * - tile, 8974ae3
     - 4,166.0 um2
     - 9.68 mW
     - +34.7 ps
     - +8.0 ps
   * - tile, 4f28bac
     - 4,030.5 um2
     - 9.44 mW
     - +31.7 ps
     - +10.5 ps
   * - top, 8974ae3
     - 5,520.2 um2 of its own
     - 148.5 mW with the tiles
     - +39.9 ps
     - +9.3 ps
   * - top, 4f28bac
     - 4,826.3 um2 of its own
     - 145.7 mW with the tiles
     - +58.0 ps
     - +13.1 ps

The whole macro went from 32,443 hold cells (2,665 um2, 3.97 mW) to 7,083
(534 um2, 0.66 mW), 144 times over on the die. Both levels' hold at FF rose.
The tile's setup fell by 3.0 ps: its worst path is now lane 2's final carry
chain, 20 full adders from ``carry_t1[30]`` to ``sums[35]``, whose cells no
change here touched. The restitched chains and the fewer hold cells moved the
legalized placement around it. The figures are from the layout that this record
ends with, in the run that the sign-off section names.

Causes and fixes
----------------

**Scan links.** The chains were stitched by location after the first global
placement, before the tree existed, so links crossed from one leaf of the tree
to another at random. A link has no logic, and with SDFH's 25 to 34 ps from
clock to QN at FF, the 8 ps hold uncertainty and a 10 ps margin, any skew over
a few ps between its two flops needed padding. A sample link,
``u_feed_south.tile_iss_row[7]`` to ``u_sched.g_lane[1].row_q[0]``, had 38.6 ps
of skew. Once the tree stands, each chain is now stitched again through the
same flops (``stitch_chains_by_leaf`` in ``flow/common/scan.tcl``): leaf by leaf
in the order the chain met them, and by nearest neighbour within a leaf. Chain
lengths and inversions stay, each chain keeps its first and last flop (see
Sign-off for why), and the scan shift simulation of
``make signoff`` now reads the routed netlists. Links within one leaf went from
912 to 3,007 of 3,269 in the tile and from 2,185 to 4,413 of 4,736 at the top.

**SRAM data.** The SRAMs' model asks 50 ps of hold at every pin, and the weight
SRAMs were clocked well after their write flops. At FF, ``u_wgt_sram_1``'s
clock arrived at 266.3 ps late against 200.4 ps early at ``u_wgt_wr.write_odd[24]``,
and that bit carried 13 cells. The weight and result SRAMs are now fed two
stages further up the tree (``sram_clock_leads``). Their input paths had 166 ps
and more of setup slack at SS (weight 166 and 206 ps, result 371 and 433 ps),
while the activation SRAMs had 52 to 63 ps, and their ``ce_in`` paths were the
top's worst, so those stay level. The SRAMs' mean arrival at FF went from
250.6 ps, after the flops' 239.3 ps, to 224.1 ps against 231.3 ps. The cells
left at SRAM data pins reach the activation SRAMs (806) more than the weight
(432) and result SRAMs (61).

**Padding of ends that met the margin.** The hold repair pads, by default, ends
that already meet its margin. In an ECO trial on the routed top, 3 ends were
under the margin and the repair put in 548 cells; with ``-hold_missed_only`` it
put in one. At 8974ae3 the routing stage's repair found 1,191 ends under its
15 ps and put in 4,355 cells, 3.7 an end, where the worst end was at -0.1 ps.
Every hold repair now pads only the ends under its margin.

**Delay cells.** ``HB1xp67`` to ``HB4xp67`` sit in the platform's ``*xp*``
pattern of cells kept out. They now serve the hold repair alone
(``repair_hold`` in ``flow/common/platform.tcl``): HB4xp67 gives 28.6 ps at FF
against 11.0 ps for BUFx2. They routed clean at both levels. One HB2xp67 that
drove a 120 um wire missed the slew limit after routing (368.7 ps against
320); the ECO now replaces a delay cell that misses with a BUFx2 and repairs
the hold on extracted wires.

**Setup on padded paths.** The worst setup paths at the top start at input
ports that need hold padding too. The hold repair now keeps 60 ps of setup on
any path that it pads. In trials, keeping 40 ps left the top at +44.6 ps after
routing and 60 ps gave +65.7 ps, for 208 more cells.

**Routing margin, measured.** On one routed netlist we timed every end with
less than 40 ps of hold at FF twice, on global routes and on extracted wires.

.. list-table::
   :header-rows: 1

   * - Level
     - Ends
     - Mean change
     - 1% of ends worse than
     - Worst
   * - top
     - 6,141
     - -0.1 ps
     - -3.8 ps
     - -8.8 ps
   * - tile
     - 3,873
     - +0.3 ps
     - -2.2 ps
     - -4.6 ps

The tile, which has no ECO stage, routes to 15 ps (its tree stage's 10 ps and
the worst loss). The top routes to 15 ps too, which covers 99% of the ends, and
its ECO stage mends the rest on extracted wires to 15 ps. Sign-off reads hold
at input-port registers up to 5 ps lower than our timer, because it takes
another register as the reference of the port budgets (``u_sched.low_first[5]``
against our ``u_sched.g_slot[13].act_q[19]``).

**Registers behind input ports (not fixed).** The port budgets allow a hold
time of nothing at the mean clock arrival, and the registers that capture
``act_tdata`` and ``wgt_tdata`` sit at the die's edges, clocked after the mean
(``u_act_wr.in_data[5]`` 44 ps after the reference at FF). A trial that moved
these 513 registers onto leaf buffers of their own one stage up the tree
(trial f below) left the class as it was (3,122 cells against 2,991), raised
the flops' skew from 25 to 80 ps, cost 8.5 ps of setup and overloaded a clock
gate, whose slew the ECO then could not mend. We took it out. This class went
from 2,907 to 1,393 cells through the other fixes.

Trials
------

The top from the global placement of 8974ae3 to routing, on that run's tile
views, each judged on hold cells, setup after routing and hold at FF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells
     - Setup (ps)
     - Outcome
   * - p1
     - restitched chains, delay cells, flow constraints, ``-few_cells`` in routing
     - 5,848
     - +5.8
     - scan links 2,738 to 333
   * - a
     - p1 and the SRAM leads
     - 4,779
     - +18.3
     - SRAM data 2,359 to 1,322
   * - b
     - a with 15 ps at the tree stage
     - 4,883
     - -2.0
     - dropped
   * - c
     - a with ``-hold_beyond 0``
     - 4,779
     - +18.3
     - the same as a, the default
   * - d
     - a without ``-few_cells`` in routing
     - 4,718
     - +44.6
     - kept: ``-few_cells`` cost 26 ps and saved no cells
   * - e, g, h
     - d with 40 or 60 ps of setup kept by the hold repair
     - 4,718 to 4,926
     - +44.6 (40), +65.7 (60)
     - 60 kept
   * - f
     - d with the input registers a stage early
     - 4,530
     - +36.1
     - dropped, see above

A fix that the global routes judged is not always what extraction reads: with
``-hold_missed_only`` in every repair, the top came out at -3.7 ps of hold at FF
after routing, which is why the ECO stage now repairs hold and setup on
extracted wires, in up to two rounds.

ECO stage
---------

``flow/top/eco.tcl`` runs on the routed top: it sizes up drivers over the slew
limit, repairs setup (on failing paths only) and hold on extracted wires,
legalizes, clears the wires of every new, resized or moved cell, routes them
and extracts again. A second round runs when the first one's wiring left slew,
hold under 13 ps or setup under 45 ps. A tile's output cannot be sized, so a
net from one that misses the slew limit gets a BUFx6f beside the pin. On this
layout one round sufficed: it buffered ``drn_data[60]`` of ``u_tile_1``
(365.0 ps against 320 ps) and added 47 hold cells.

Each of its exits was seen to fail once on a bad input (``tests/cases/eco``):

.. list-table::
   :header-rows: 1

   * - Exit
     - Bad input
     - Message
   * - no larger drive
     - trial f's routed top, with an overloaded clock gate
     - ``eco: no larger drive than ICGx1_ASAP7_75t_L for u_wgt_wr.u_even_gate.u_icg``
   * - undriven net over the limit
     - the flow constraints with a 60 ps slew limit (``tight_slew.sdc``)
     - ``eco: input111002/A misses the slew limit on a net that no cell drives``
   * - slew misses left
     - the flow constraints with 400 fF on ``res_tdata[0]`` (``heavy_output.sdc``)
     - ``eco: slew misses remain``
   * - hold misses left
     - a scan link without its two delay cells, its net held (``held_scan_link.tcl``)
     - ``eco: hold misses remain at ff`` (-1.2 ps)

Scan and test inputs
--------------------

The flow now reads ``constraints/smu_top_flow.sdc``: functional mode with
``scan_en`` and ``test_mode`` released and timed at a tenth of the period
outside, stricter than the half of the shift period they get in shift mode.
Placement and repair buffer both like any other net. ``test_mode`` is set
before the clocks start and held for the whole test (integration notes,
section Test), so its paths through the reset bypass are left untimed; timed at
943 ps they reached ``pready`` across the clock crossing at -4,551 ps. Sign-off's
mode constraints are as they were. The released case analysis in placement,
the tree stage and the ECO, the held scan-enable tree and the hand-built
``test_mode`` chain are gone, and with them the second walk of the scan-enable
tree. No slew miss was left on either net.

Extraction and route checks
---------------------------

Every report after routing at both levels reads extracted parasitics: the
route and ECO stages through the router's timing extraction, the final stages
through the SPEF that they write. Both levels count the markers of the router's
checker from its report, which must exist, and the top's route and ECO stages
and the tile's route share one procedure for detailed routing and its check.

Own checks and records
----------------------

- The layout check holds the tile to 1 point of 54% (was 4). It passed the
  placed tile at 53.4% and failed the same DEF with its outline grown 2%
  (51.4%), which the old tolerance passed.
- ``runs/signoff.csv`` is written by ``make signoff`` through ``--record`` on
  both whole runs.
- The design-time drop estimate that chose the top's grid is
  ``flow/top/ir_estimate.tcl`` (``make ir-estimate-top``): 1.00% on VDD and
  1.16% on VSS, against 1.52% and 1.85% in sign-off at 8974ae3.
- The specification's size table gives the measured sizes (section Cells and
  area).

Sign-off
--------

The first run of ``make signoff`` from a clean checkout, at 48db2b6, failed the
top: equivalence found the 43 APB registers' next states changed, and the
gate-level simulation of the routed netlist answered APB reads with
``pslverr``. The tile passed. Restitching had moved the input of the buffer
from each chain's last flop to the scan output, and repair had hung functional
loads of that flop on this buffer, so they followed the new last flop. We found
it by running the sign-off's equivalence on the placed top, on the tree stage's
database and on the placed top with only the chains restitched, and then on
each chain alone: the ``pclk`` chain alone broke it. Each chain now keeps its
first and last flop, and the placed top restitched that way passed. The next
build also met the tile output's slew miss above, which the ECO could not mend
until it learnt to buffer a block's output.

``make signoff`` from a clean checkout at 4f28bac gave SIGNOFF PASS at both
levels (``runs/signoff_smu_tile.txt``, ``runs/signoff_smu_top.txt``) and our own
checks passed, in 90 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - smu_tile
     - smu_top
   * - Setup, hold (worst over SS, TT, FF)
     - +31.7 ps, +10.5 ps
     - +58.0 ps, +13.1 ps
   * - Drop, VDD and VSS
     - 0.28%
     - 1.48%, 1.81%
   * - Power on the workload at TT
     - 9.44 mW
     - 145.7 mW with the tiles
   * - Clock skew, port skew
     - 20.2 ps, 10.4 ps
     - 39.8 ps, 24.3 ps
   * - DRC windows, markers outside the stock classes
     - 36 of 88, none
     - 225 of 1,125, none
   * - Coverage, lines and branches
     - 100%, 100%
     - 98.7%, 97.9%

Against 8974ae3 the top's clock skew fell from 44.8 to 39.8 ps and its port
skew rose from 20.7 to 24.3 ps, still inside the sign-off's bar for registers
on port paths (30 ps or 5% of the period). The tree stage builds a new tree on
each placement, and the weight and result SRAMs now hang two stages higher.
The clock figures over all 30,877 sinks of ``clk`` (``make clock-figures``)
moved on purpose: insertion runs from 296.3 to 379.9 ps at SS, late, against
334.6 to 391.0 ps before, and the skew from 56.4 to 83.6 ps (limit 100 ps). The
weight and result SRAMs, clocked two stages early, set the minimum; over the
flops alone the skew is 60.6 ps. Flat timing across both levels passed in both
modes: setup +27.8 ps and hold +22.5 ps at SS, hold +10.5 ps at FF (from +28.5,
+21.6 and +8.4 ps). The setup figure is the tile's own carry chain above.
``make hold-cells`` gave the class counts at the top of this record.
