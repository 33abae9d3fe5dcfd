=================
Integration notes
=================

Gaiban-SMU is delivered as one hard macro, ``smu_top``, placed once in each
compute unit and 144 times on the die. It contains eight copies of the hardened
tile ``smu_tile``, eight single-port SRAMs and the top-level logic. The ports,
formats and register map are given in the interface specification, and the sizes
and budgets behind them in the specification.

Every figure here was measured on the layout that ``make signoff`` signed off
at 49027c5, in that run, unless it names another run. Figures that rest on the
kit's SRAM models, which are abstract and typical-only, are estimates and are
marked as such.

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
     - ``smu_top``, ``smu_tile``
     - ``func`` and ``shift``
     - Each mode's constraints as signed off, written out against the routed
       layout, with the port budgets tied to a reference register
   * - Pin order
     - ``smu_top``, ``smu_tile``
     -
     - Read from each level's routed DEF

``make handoff`` writes them under ``build/handoff`` and checks that each
level's LEF, Liberty views, netlist and pin order name the same ports with the
same directions, and that the LEF's size is the die's.

The tile's views are for reference. The integrator places and times ``smu_top``
only.

The kit characterizes its SRAM models at the typical corner alone, so all arcs
in the Liberty models that pass through an SRAM are estimates at SS and FF.

Outline and pins
================

The outline is 445.824 x 247.050 um (110,141 um2), fixed at RTL freeze. Pins lie
on three edges in the R0 orientation.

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
(``smu_top_pins.csv``) and the LEF, which ``make handoff`` writes.

The macro uses all routing layers. Signals run on M1 to M7, and M8 and M9 carry
the power straps, so no wire of the compute unit may cross the macro.

Port timing
===========

The port budgets outside the macro are those of the specification, section
Budgets. They assume a ``BUFx4_ASAP7_75t_R`` driving each input and a 10 fF load
on each output, and count from the clock arrival at the reference register that
the constraints choose at each corner: the top's register nearest the mean
arrival at its flops. That arrival is 319.4 ps after the edge at the ``clk`` pin
at SS and 205.7 ps at FF, without derates, and the ``pclk`` reference's is
98.4 ps and 59.6 ps (``make port-timing``). Against the clock pin, an input with
a budget of B ps outside may change no earlier than the arrival and must be
valid B ps after it, and an output is valid B ps before the arrival of the next
edge.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Budget outside
     - Latest input at the pin, SS
     - Earliest input change at the pin, FF
   * - ``act_*``, ``wgt_*``
     - 520 ps
     - 839 ps
     - 206 ps
   * - ``res_*``
     - 425 ps
     - 744 ps
     - 206 ps
   * - ``cmd_*``
     - 375 ps
     - 694 ps
     - 206 ps
   * - ``scan_in``, ``scan_out`` in functional mode, ``clk`` chains
     - 94 ps
     - 413 ps
     - 206 ps
   * - APB, against ``pclk``
     - 5,000 ps
     - 5,098 ps
     - 60 ps
   * - ``presetn``, against ``pclk``
     - 4,000 ps
     - 4,098 ps
     - 60 ps
   * - ``scan_in[18]``, ``scan_out[18]`` in functional mode, against ``pclk``
     - 94 ps
     - 192 ps
     - 60 ps

In scan shift every port has half of the 10 ns period. ``scan_en`` is held in
each sign-off mode, and the layout timed it with 94 ps outside so that it can
change between capture and shift at full speed. The Liberty models carry the
same arcs against the ``clk`` and ``pclk`` pins.
The compute unit must launch and capture with the same clock budget as the
macro (see Clock).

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
     - 300.8 to 377.0 ps with the late derate (limit 595 ps), flat over both levels
       (``make clock-figures`` at 4775ef0, on the same layout)
   * - ``clk`` mean arrival, no derate
     - 319.4 ps at SS and 205.7 ps at FF at the top's flops, 308.7 ps and
       204.2 ps at the tiles' first flops (the flow's final report)
   * - ``clk`` insertion at FF
     - 208.5 to 236.1 ps at the top's flops and 192.9 to 242.6 ps at the SRAMs,
       with the late derate (the flow's final report)
   * - ``clk`` skew over all registers and SRAMs
     - 76.2 ps at SS (limit 100 ps), from the earliest of the tiles' flops
       (300.8 ps) to the latest SRAM (377.0 ps); 33.3 ps over the top's flops
       alone (``make clock-figures`` at 4775ef0)
   * - ``pclk`` insertion at SS
     - 104.2 to 106.2 ps

Reset
=====

``rst_n`` resets the compute domain and ``presetn`` the APB domain. Either may
be asserted at any time, independent of the clocks, and either domain may be
reset alone. Each reset should stay low for at least one period of its clock.
Release is synchronized inside the macro, which takes two edges of the domain's
clock. The interface specification gives what each reset does at the ports.

The compute domain runs without ``pclk``. CTRL, and with it the counters and
ERROR that it controls, is defined only once a ``pclk`` edge has come with
``presetn`` low.

Test
====

In functional operation ``scan_en`` and ``test_mode`` must be held at 0. In scan
shift the test controller drives both clocks at 10 ns, ``scan_en`` = 1 and
``test_mode`` = 1. ``test_mode`` bypasses the reset synchronizers, so the reset
pins act directly. ``test_mode`` is static: it must be set before the clocks
start and held until they stop, and the macro's timing takes no edge of it.
``scan_en`` is timed at the functional clock with a tenth of the period outside
the macro, so it may change between capture and shift at full speed.

The macro has 19 scan chains. The kit's scan flops have only an inverting
output, so a chain may invert the data it shifts, and each chain's inversion is
listed with its length. The chains are stitched again once the clock tree
stands, leaf by leaf, so their order differs from the placed netlist's but not
their members. The figures come from the scan shift simulation of the routed
netlists in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Length
     - Inversion
   * - 0 to 15 (tile t, chains 2t and 2t+1)
     - 1,468
     - not inverting
   * - 16 and 17 (top, ``clk``)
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
   * - Eight SRAMs
     - 42.5 mW together, their Liberty power behind their clock gates and
       the requirements' 4.0 and 2.5 mW a macro (estimate)
   * - Eight tiles
     - 68.0 mW (8.494 mW each, the tile's sign-off on its workload at TT)
   * - Whole macro
     - 125.7 mW on the sustained workload at TT, tiles and SRAMs included
       (estimate, through the SRAMs)
   * - The top's own cells
     - 15.2 mW, of it 0.07 mW leakage and 2.81 mW in the clock tree
       (``make power-breakdown``)
   * - M9 strap positions
     - Every 6 um, VDD centred at x = 8.16 to 440.16 um (73 straps) and VSS
       at x = 5.16 to 443.16 um (74 straps), each 1.76 um wide and running
       from y = 2.151 to 244.899 um
   * - Worst static drop on VDD and VSS
     - top 1.33% and 1.63%, tile 0.26% (limit 3% for the two together;
       estimate, through the SRAMs)

Placing 144 copies
==================

- ASAP7 is a FinFET process in which all gates run one way, and the macro
  contains SRAMs. Copies may be placed R0, R180, MX or MY only, never rotated by
  90 degrees.
- Mirroring moves the pins with the edges. MX puts the results on the south edge
  and the streams on the north, and MY puts the APB on the east.
- The east edge has no pins, so two copies can stand east edge to east edge,
  one of them MY, with no keep-out. The nearest shapes there are the M8 and M9
  straps, 1.784 um from the edge, 2.568 um more than the widest spacing that
  the technology asks on those layers. ``scripts/edge_clearance.py`` measures
  each layer's clearance to each edge from the merged GDS (``make handoff``).
- Pins reach the north, south and west edges on M7, M5 and M4. Copies abutted
  there need 0.072 um for the metal spacing alone, and in practice a routing
  channel for the pins.
- Each copy is one sink of the compute unit's ``clk`` tree with the latency of
  its Liberty model, and one load on its supply grid.
- At 110,140 um2 a copy, 144 copies take 15.9 mm2.
