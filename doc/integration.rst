=================
Integration notes
=================

Gaiban-SMU is delivered as one hard macro, ``smu_top``, placed once in each
compute unit and 144 times on the die. It contains eight copies of the hardened
tile ``smu_tile``, eight single-port SRAMs and the top-level logic. The ports,
formats and register map are given in the interface specification, and the sizes
and budgets behind them in the specification.

Figures that no run has measured yet are marked "to be measured". Figures from
the specification that are still estimates are marked as such.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 16 22 26 36

   * - View
     - Levels
     - Corners or modes
     - Notes
   * - GDS
     - ``smu_top``, tiles merged
     -
     - The kit has no layout for its SRAM models, so the SRAMs are placeholders
       to be filled with real SRAM layouts
   * - LEF abstract
     - ``smu_top``, ``smu_tile``
     -
     - Pins and obstructions
   * - Liberty
     - ``smu_top``, ``smu_tile``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - Clock latency to the registers is carried in the model
   * - Netlist
     - ``smu_top``, ``smu_tile``
     -
     - Verilog, with the tiles and SRAMs as instances
   * - SPEF
     - ``smu_top``, ``smu_tile``
     - SS and FF
     - Extracted from the routed layout
   * - SDC
     - ``smu_top``
     - ``func`` and ``shift``
     - The macro's constraints for each mode
   * - Pin order
     - ``smu_top``, ``smu_tile``
     -
     - Written by each level's floorplan

The tile's views are for reference. The integrator places and times ``smu_top``
only.

The kit characterizes its SRAM models at the typical corner alone, so all arcs
in the Liberty models that pass through an SRAM are estimates at SS and FF.

Outline and pins
================

The outline is 445.82 x 247.05 um at five lanes a tile, from the top's placed run
(run record: placement at five lanes). It may still change at the outline
review before RTL freeze. Pins lie on three edges in the R0 orientation.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports
     - Count
   * - South
     - ``act_*``, ``wgt_*``, ``cmd_*``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 498
   * - North
     - ``res_*``
     - 139
   * - West
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``, ``pclk``, ``presetn``
     - 83
   * - East
     - none
     - 0

The north and south pins are on M7 and the west pins on M4, and ``clk`` is on
M5 at the centre of the south edge. Exact pin positions come with the pin order
(``smu_top_pins.csv``) and the LEF, which ``make handoff-top`` writes.

The macro uses all routing layers. Signals run on M1 to M7, and M8 and M9 carry
the power straps, so no wire of the compute unit may cross the macro.

Port timing
===========

The port budgets outside the macro are those of the specification, section
Budgets. They are measured against the mean clock arrival at the macro's
registers and assume a ``BUFx4_ASAP7_75t_R`` driving each input and a 10 fF load
on each output. The compute unit must launch and capture with the same clock
budget as the macro (see Clock).

Clock
=====

``clk`` runs at 943 ps in functional mode and 10 ns in scan shift. Inside the
macro its insertion from the pin to all flops and SRAMs, tiles included, is at
most 595 ps at SS with the 5% late derate, and the skew over all of them is at
most 100 ps. The Liberty model carries the insertion as the clock latency of the
macro's arcs.

The compute unit's shared memory and register file are clocked to the same
595 ps budget, and the port budgets assume it. The integrator should therefore
drive the macro's ``clk`` pin from the same point of the compute unit's tree as
the clock pins of those blocks, adding no delay. The setup and hold uncertainty
assumed inside the macro is 28 ps and 8 ps.

``pclk`` runs at 100 MHz in both modes and is asynchronous to ``clk``. Inside
the macro ``pclk`` has a small separate tree.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - ``clk`` insertion at SS, pin to registers
     - 334.6 to 391.0 ps with the late derate (limit 595 ps), flat over both
       levels (``make clock-figures``)
   * - ``clk`` insertion at FF
     - 218.8 to 266.4 ps with the late derate (the flow's final report)
   * - ``clk`` skew over all registers and SRAMs
     - 56.4 ps at SS (limit 100 ps)
   * - ``pclk`` insertion at SS
     - 103.3 to 105.4 ps

Reset
=====

``rst_n`` resets the compute domain and ``presetn`` the APB domain. Either may
be asserted at any time, independent of the clocks, and either domain may be
reset alone. Each reset should stay low for at least one period of its clock.
Release is synchronized inside the macro, which takes two edges of the domain's
clock. The interface specification gives what each reset does at the ports.

Test
====

In functional operation ``scan_en`` and ``test_mode`` must be held at 0. In scan
shift the test controller drives both clocks at 10 ns, ``scan_en`` = 1 and
``test_mode`` = 1. ``test_mode`` bypasses the reset synchronizers, so the reset
pins act directly.

The macro has 19 scan chains. The kit's scan flops have only an inverting
output, so a chain may invert the data it shifts, and each chain's inversion is
listed with its length. The figures come from the scan shift simulation of the
placed netlists (``make scan-sim``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Length
     - Inversion
   * - 0 to 15, even (tile t, chain 2t)
     - 1,635
     - inverting
   * - 1 to 15, odd (tile t, chain 2t+1)
     - 1,636
     - not inverting
   * - 16 (top, ``clk``)
     - 2,345
     - inverting
   * - 17 (top, ``clk``)
     - 2,346
     - not inverting
   * - 18 (top, ``pclk``)
     - 47
     - inverting

Power
=====

The macro has one supply (VDD) and one ground (VSS). Its supply pins are the M9
straps, 1.76 um wide, with a VDD and a VSS strap every 6 um. Inside the macro the
static IR drop is at most 3% per rail. The analysis takes the macro as fed by
bumps with 16 um landing pads, each rail's bumps on a 50 um square lattice and
the VSS lattice 25 um east of the VDD one. Each pad joins the M9 straps of its
rail below it, and the supply is taken as ideal at the pads. The compute unit
must feed the macro at least this densely. The drop in its own grid down to
the pads adds to the macro's and must be budgeted by the integrator.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Six 256 x 128 SRAMs
     - 24 mW, the figure the IR analysis takes
   * - Two 256 x 64 SRAMs
     - 5 mW, the figure the IR analysis takes
   * - Eight tiles
     - 77.4 mW (9.68 mW each, the tile's sign-off on its workload at TT)
   * - Whole macro
     - 148.7 mW on the workload at TT, tiles and SRAMs included
   * - Leakage of the top's own cells at TT
     - 1.16 mW
   * - M9 strap positions
     - Every 6 um, VDD centred at x = 8.16 to 440.16 um (73 straps) and VSS
       at x = 5.16 to 443.16 um (74 straps), each 1.76 um wide and running
       from y = 2.151 to 244.899 um
   * - Worst static drop on VDD and VSS
     - top 1.52% and 1.85%, tile 0.29% (limit 3% for the two together)

Placing 144 copies
==================

- ASAP7 is a FinFET process in which all gates run one way, and the macro
  contains SRAMs. Copies may be placed R0, R180, MX or MY only, never rotated by
  90 degrees.
- Mirroring moves the pins with the edges. MX puts the results on the south edge
  and the streams on the north, and MY puts the APB on the east.
- The east edge has no pins, so two copies can stand east edge to east edge (one
  of them MY) with only a keep-out between them (to be measured).
- Each copy is one sink of the compute unit's ``clk`` tree with the latency of
  its Liberty model, and one load on its supply grid.
- At 110,140 um2 a copy, 144 copies take 15.9 mm2.
