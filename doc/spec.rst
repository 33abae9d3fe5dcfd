========================
Gaiban-SMU specification
========================

Gaiban-SMU is the sparse-dense INT8 matrix unit of one compute unit. In each
step it multiplies a 16 x 32 activation tile by a 32 x 16 weight tile, and a
wave accumulates one 16 x 16 INT32 result over 1 to 16 such steps before the
result is drained. Zero blocks are skipped. A block is four activations of one
row that are consecutive along the reduction axis K, and a block whose four
bytes are all zero does not enter the datapath. Products are exact and sums wrap
modulo 2^32, so the order in which blocks are issued does not change a result.

The unit is an ASAP7 hard macro of two levels. ``smu_tile`` is hardened once and
placed eight times. ``smu_top`` holds the eight SRAMs, the zero scanner, the
scheduler, the feeders, the stream and APB interfaces, and the clock and power
structure that serves the tiles. Tile t owns output columns 2t and 2t+1.

The lane count L sets the size of the tile and the peak rate. The plan had
L = 4, and trial synthesis may move it between 3 and 6 to bring the tile nearest
28,000 cells. We set L = 5 (``smu_pkg::LANES``). At synthesis the tile had
25,324 cells at L = 5 and 30,527 at L = 6, 2,676 and 2,527 from the estimate, so
the two are about equally near. Placed, they had 26,775 and 32,252 cells, and
only L = 5 keeps the macro near the 239,000 placed cells of the requirements
(the lane trial's run record has every count). Figures in this document are for
L = 5 unless they are written in terms of L or marked as the plan's. At L = 5
the unit issues five blocks a cycle, which is 320 multiply-accumulates a cycle
over the eight tiles.

The interface specification gives what is seen at the ports, including the
stream formats, the command, the APB registers and the cases where requests
meet.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Module
     - Instance
     - Work
   * - ``smu_cmd``
     - ``u_cmd``
     - Command intake and queue, wave and step numbering
   * - ``smu_act_wr``
     - ``u_act_wr``
     - Activation stream writer, per-word all-zero bits, tlast check
   * - ``smu_wgt_wr``
     - ``u_wgt_wr``
     - Weight stream writer with the even-row register, tlast check
   * - ``smu_loader``
     - ``u_loader``
     - Weight loader from the weight store into the tiles' weight files
   * - ``smu_scan``
     - ``u_scan``
     - Zero scanner, admission to the window
   * - ``smu_sched``
     - ``u_sched``
     - Window of 16 candidates, scheduler, issue register
   * - ``smu_feed``
     - ``u_feed_south``, ``u_feed_north``
     - Feeder band of one tile row: issue copy, weight-load, drain and tile
       reset registers
   * - ``smu_drain``
     - ``u_drain``
     - Row reads that empty the accumulators after a wave
   * - ``smu_res``
     - ``u_res``
     - Result store, bypass and result stream
   * - ``smu_csr``
     - ``u_csr``
     - Status, sticky errors, counters and the read handshake (``clk`` side)
   * - ``smu_apb``
     - ``u_apb``
     - APB slave and the control register (``pclk`` side)
   * - ``smu_reset_sync``
     - ``u_rst_sync_clk``, ``u_rst_sync_pclk``
     - Reset synchronizers
   * - ``smu_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - Tiles 0 to 3 in the south row, 4 to 7 in the north row
   * - ``smu_sram_256x128``
     - ``u_act_sram_0`` to ``u_act_sram_3``, ``u_wgt_sram_0``,
       ``u_wgt_sram_1``
     - Activation buffer and weight store
   * - ``smu_sram_256x64``
     - ``u_res_sram_0``, ``u_res_sram_1``
     - Result store

Inside the tile:

- The weight register file ``smu_wrf`` holds two banks of 32 K rows by two bytes
  (one byte for each of the tile's columns), so the next step loads while this
  one computes. It has one 32-bit write port and L read ports of 64 bits, each
  read port a separate instance ``u_read_0`` to ``u_read_<L-1>``. The write word
  reaches only the group of four pairs that is written, and the other groups
  see zero, because a change at a gated flop's input costs about as much as a
  clock edge.
- Each of the L lanes (``smu_lane``) forms, for both columns, a signed four-term
  dot product of one block against the matching four weights.
- The accumulator file ``smu_acc`` holds 16 rows by 2 columns of 32 bits. It has
  L read-modify-write ports, each a separate instance ``u_port_0`` to
  ``u_port_<L-1>``, and its write steering is the address crossbar.

The read ports are separate named instances so that the routed tile can report
the worst slack through each port and each file's share of the tile's area.

SRAMs, clock gates and synchronizers sit behind wrappers (``smu_sram_256x128``,
``smu_sram_256x64``, ``smu_clock_gate``, ``smu_sram_clock_gate``, ``smu_sync2``,
``smu_reset_sync``).

Data flow
=========

A wave starts with its command. The command queue holds eight commands. A slot
is free once the activation writer, the weight writer, the loader and the result
stream have all passed it and the wave's last result beat has been taken, so a
loading wave that returns early keeps its slot until its whole set is stored and
loaded. The activation writer stores the wave's beats in one bank of the
activation buffer and sets one all-zero bit for each word whose 256 bits are
zero. While it fills one bank, the scanner reads the other, so no SRAM is read
and written in the same cycle. Waves alternate between the banks.

The scanner reads one word a cycle (one block from each of eight rows) and skips
words whose zero bit is set. It passes the nonzero blocks of each word into the
scheduler's window. Each cycle the scheduler picks up to L candidates with
distinct rows, oldest first, and fills lanes from lane 0 up. The issue group is
broadcast through the feeder bands to all eight tiles. Each tile reads the
block's four weights for both of its columns, forms the two dot products and
adds them into the block's accumulator row.

A wave that loads weights brings a new set of 32 x S weight beats, where S is
the wave's step count. The weight writer keeps each even K row in a 128-bit
register and writes rows 2p and 2p+1 to the two weight SRAMs together on the odd
beat, so the stream takes the weight SRAMs at most every other cycle. The loader
reads both SRAMs in the other cycles, which gives two K rows (one pair) a cycle,
and writes each pair into the weight-file bank of its step in all eight tiles. A
step's 16 pairs load in 16 cycles. A loading wave's steps start as their pairs
are stored and loaded, not after the whole set. The set stays resident for later
waves that do not load.

At a wave boundary the loader waits for a weight-file bank until the next wave's
first step has issued, and the stream goes on writing in the meantime. When the
loader can read again with more than two stored pairs waiting, it holds the
weight stream and reads back to back. Without this the loader would stay behind
by the pairs written during every bank wait, since the stream takes every other
SRAM cycle, and both SRAM ports would later stand idle at the overwrite rule.

The scanner marks the wave's last word, zero or not, and the mark travels
through S and P as an empty issue group. When it reaches A, the drain reads each
row of each tile through read port 0 of the accumulator file, which also clears
the row. The drain produces one result beat a cycle, row r of tile pair q as
beat 4r + q, 64 beats a wave. The next wave issues after the drain ends.

Results leave in command order. A drained beat goes straight to the output
register when the result store is empty and idle, and into the store otherwise.
The store holds four result tiles.

Memories
========

All SRAMs are the kit's single-port macros. The kit's model gives undefined read
data in any cycle after a cycle without a read. The weight and result SRAMs'
outputs are registered in the cycle after their read. The activation SRAMs'
read word goes to zero detect and the scanner's next read decision in the same
cycle, and the window takes it only in the cycle after a read.

Each macro's clock passes a clock gate of its own (``smu_sram_clock_gate``, an
``ICGx5`` cell), because the kit's model charges the clock pin's energy on every
edge, with ``ce_in`` or without. The weight and result gates open in cycles with
``ce_in``. The activation gates open on a write or on the scanner's early read
request, which covers every read and comes from registered state alone; the read
decision itself follows the gated macros' read data and would time against its
own gate. In a cycle with the gate shut the macro gets no edge and its read data
hold, and with the gate open and ``ce_in`` low they are undefined as before.
Neither is ever taken.

.. list-table::
   :header-rows: 1
   :widths: 30 16 28 26

   * - Instance
     - Macro
     - Content
     - Address
   * - ``u_act_sram_0``, ``u_act_sram_1``
     - 256 x 128
     - Activation bank 0, word bits 127:0 and 255:128
     - 16s + 2b + g
   * - ``u_act_sram_2``, ``u_act_sram_3``
     - 256 x 128
     - Activation bank 1, word bits 127:0 and 255:128
     - 16s + 2b + g
   * - ``u_wgt_sram_0``
     - 256 x 128
     - Even K rows
     - 16s + p holds row 2p
   * - ``u_wgt_sram_1``
     - 256 x 128
     - Odd K rows
     - 16s + p holds row 2p+1
   * - ``u_res_sram_0``
     - 256 x 64
     - Result beat bits 63:0
     - 64 x slot + beat
   * - ``u_res_sram_1``
     - 256 x 64
     - Result beat bits 127:64
     - 64 x slot + beat

Here s is the step within the wave, b the block index (0 to 7), g the row group
(rows 8g to 8g+7) and p the K-row pair (0 to 15). An activation address is the
beat's index within its wave, so a bank holds one whole wave of up to 16 steps.
Wave n, counted from the compute reset, uses bank n mod 2.

Besides the SRAMs, the activation writer keeps 256 all-zero bits per bank, and
the weight files in the tiles are two banks of flip-flops. Steps are numbered
globally from the compute reset, and step n uses weight-file bank n mod 2 in all
tiles.

Pipeline
========

The pipeline for one block, without a third lane stage, runs as
follows. Cycle c is the cycle of the activation SRAM read.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 68

   * - Stage
     - Cycle
     - Place
     - Work
   * - R
     - c
     - top
     - Scanner reads one word from the activation bank
   * - S
     - c+1
     - top
     - Zero detect on the SRAM output, nonzero blocks captured into the window
       at the end of the cycle
   * - P
     - c+2
     - top
     - Scheduler picks up to L candidates with distinct rows, oldest first,
       into the issue register
   * - F
     - c+3
     - feeder band
     - Feeder register of each tile row
   * - T0
     - c+4
     - tile
     - Input register at the tile pins
   * - T1
     - c+5
     - tile
     - Weight-file read and the dot-product tree down to one carry-save pair,
       registered
   * - T2
     - c+6
     - tile
     - The carry-propagate adder
   * - A
     - c+7
     - tile
     - Accumulator row read, add and write for both columns

A block issued at P in cycle p reads the weight file in cycle p+3 and updates
its accumulator row at the end of cycle p+5. The accumulate completes the read,
add and write in one cycle, so the same row can be accumulated on consecutive
cycles without a stall or a forward.

The weight load path runs from the loader's SRAM read in cycle l (L0). The SRAM
data is registered at the end of l+1, the feeder band's weight-load register at
the end of l+2 and the tile's input register at the end of l+3. The weight file
is written at the end of l+4, and a read in l+5 sees the new pair.

At the tile pins the drain is a two-cycle read. With ``drn_valid`` at the pins
in cycle t, the row is read and cleared in t+1 and ``drn_data`` is at the pins
in t+2. The feeder band adds one register on each side.

Lane stages
-----------

Eight products feeding two separate adders do not fit two stages at the slow
corner, because one 8 x 8 multiplier takes most of a cycle. Each lane column is
therefore one dot-product tree (the partial products of all four terms are
compressed together, with one carry-propagate adder at the end), cut by the
T1/T2 register at a carry-save level. The tree must close with LVT cells. The
multipliers are over a third of all cells and SLVT is capped at 32% of cells, so
SLVT cannot carry them. A third lane stage (T3) is allowed if the tree needs it,
and it adds one cycle from T2 onwards.

Since release 1.1 the activations are recoded in radix 4 (``smu_lane_encode``,
one per lane and shared by both columns), so that each column has 16 partial
products instead of 32. Each digit selects the weight or twice the weight as
nine signed bits, inverted when the digit is negative, with its sign bit
inverted and the rows' constant -2^8 gathered into one row. The +1 of a negative
digit goes into the empty low bits of the next digit's row. The top digits' +1
all fall at bit 6, where every row has a bit, so their count (0 to 4) is added
in T2. Three levels of 4:2 compressors take the 16 rows to one carry-save pair.
Sum bit 17 is always one and carry bits 1 and 0 are always zero, so the T1
register holds 33 bits a column and the count, 69 flops a lane against 124
before. A digit of three ones is not marked negative. The sum is the same
either way, and the row then toggles as a zero digit's does.

The lanes pass the accumulator a row number, which the accumulator decodes.

The 12-cycle bound
------------------

A block must reach A at most 12 cycles after its R. Without waiting, R to A is 7
cycles (8 with T3), so a candidate may wait at most 4 cycles in the window. In
each cycle that a candidate waits, either L older candidates issue or an older
candidate of its row does. Its wait is therefore at most floor(a/L) + s, where a
is the number of older candidates and s the number of older ones in its row.

The scanner admits a word only if all candidates then stay within that bound. It
counts the issues that the candidates already present will surely make in the
cycles before the word arrives, so that dense words are read every other cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - L
     - Older candidates a
     - Same-row candidates
     - Wait bound
   * - 3
     - at most 11
     - at most 2 (s at most 1)
     - 3 + 1 = 4
   * - 4
     - at most 15 (16 entries)
     - at most 2 (s at most 1)
     - 3 + 1 = 4
   * - 5, 6
     - at most 15 (16 entries)
     - at most 2 (s at most 1)
     - 3 + 1 or 2 + 1

At L = 3 the full window of 16 would allow a wait of 6, so admission must hold
the window to 12 candidates there. The RTL asserts the wait bound and the row
limit.

The scheduler closes a one-cycle loop, because its next window depends on what
it has just issued. Row equality between entries is computed on entry and kept.
The loop may use the late-select form, in which both outcomes are computed and
one is selected late, as the pseudo-parallel sigma-delta modulator does for its
one-bit feedback (T. B. Bezerra, *Digital and mixed CMOS circuits with energy
meter application*, D.Sc. thesis in Portuguese, COPPE/UFRJ, 2017, section 4.1).

Weight banks and the retire handshake
-------------------------------------

Each issued block carries its weight-file bank, so blocks of consecutive steps
can share an issue cycle. Two rules keep each block on the weights of its step.

- A block b of step n is admitted at S only once pairs 2b and 2b+1 of its step
  have been read by the loader in an earlier cycle. With the path lengths above,
  a pair read at L0 in cycle c or before is visible at T1 in cycle c+5, which is
  the earliest T1 of a block admitted at S in c+1.
- The loader writes a bank's next step only after the scanner has retired the
  bank's current step. The retire pulse comes once all blocks of that step have
  issued at P and all 16 of its pairs have been read. The loader may start the
  bank's next step from the following cycle. If the last old block issues in
  cycle p, it reads the weight file in p+3, and the first new write lands at the
  end of p+5 at the earliest, so two cycles separate them. The scanner admits no
  block of step n until step n-2 has been retired from the same bank.

The RTL checks the second rule from issue. For each bank it keeps the cycle of
the last weight read of the old step and asserts that each write of the new step
lands after that read.

Drain and next wave
-------------------

The wave-end mark leaves P with the issue register. The drain times its row
reads so that the first clearing read comes after the wave's last accumulate. It
signals the end of the drain when a block issued at P in any later cycle would
reach A after the last clearing read of every row. The scanner does not read the
next wave before that point, so no candidate's wait includes the drain, and a
wave's accumulators always start from zero. The drain waits while the result
store is full.

Throughput
==========

A dense step holds 16 x 8 = 128 nonzero blocks, so it takes 128/L cycles (25.6
at L = 5), and steps follow each other with no gap because the scanner reads
ahead across steps. A step with half its blocks zero holds 64 blocks, which is
12.8 cycles of issue at L = 5. Its weights take 16 cycles to load, so the step
takes 16 cycles, and row conflicts may add a little. A 16-step dense wave takes 512
cycles plus the 64-cycle drain.

A wave that loads weights cannot run faster than its weight stream, which is 32
beats a step. Each pair also takes one write and one read cycle of the
single-port weight SRAMs, so 32 cycles a step is the bound, and it is above the
dense step time at L = 5. Each loading wave adds a fixed gap of about 25 cycles
from the loader's bank wait, the set change in the writer and the restart of the
stream after a catch-up.

A one-step wave is bounded by the drain and the result store. Each beat that
passes through the store takes the single port twice, once to write and once to
read. The resulting rates at the result port are given in the interface
specification, section Result back-pressure.

That bound holds from L = 4 up. At L = 3 a one-step dense wave's 43 cycles of
issue and its 64-cycle drain take longer than the store's 128 cycles a wave, so
one-step waves come about every 137 cycles there.

Floorplan
=========

Tile
----

The tile is a rectangle near 3:2 at 54% utilization, routed on M1 to M6.

- We plan 28,000 cells at an average of 0.125 um2 a cell, which is about
  3,500 um2 of cells. About 2,900 of them are scan flops of 0.36 um2
  (``SDFHx1``), roughly 1,060 um2.
- At 54% utilization the tile needs about 6,480 um2. At 3:2 that is
  98.6 x 65.7 um, so the plan had about 98 x 66 um.
- The floorplan script set the real outline from the synthesized area. At
  L = 5 it is 106.92 x 72.09 um (7,708 um2), with 26,775 cells placed at 53.4%
  in release 1.0. From release 1.1 that core is kept, so that the top's
  outline stays as released, and the smaller netlist of the recoded lanes
  places 25,127 cells in it at 50.3%.

All signal pins sit on the north (long) edge on M5, ordered lane by lane
(``iss_*`` of lane 0, then lane 1, and so on), then ``wld_*``, ``drn_*``,
``clk``, ``rst_n`` and scan. Inside, bands follow the data from the pin edge:
input registers and the weight file first, then the lanes, then the accumulator
file and its drain path back to the pins. Whitespace goes where the read-port
multiplexers meet the multipliers, because the tile's congestion lands in its
densest logic.

In the routed tile (``make signoff`` at 4f28bac) the weight file takes
831.5 um2, 10.8% of the die, and the accumulator file 1,314.2 um2, 17.0%. The
worst setup slack at SS on any path through a read port is +36.3 ps, at the
accumulator file's port 4, and +36.6 ps at the weight file's read 2. From the
storage flops alone the worst is +73.1 ps, at the weight file's read 3. The run
record on the register files gives every port and the worst paths.

Top
---

The top holds two rows of four tiles around a central spine. The south row is
placed R0 with its pins facing north, and the north row is mirrored (MX) with
its pins facing south. Channels between tiles are at most 12 um. We use 2.16 um
between neighbouring tiles and 8.64 um between tiles 1 and 2 (and 5 and 6),
where the clock trunk runs.

::

   north edge: res_* pins
   +----------+----------+----------+----------+
   |  tile 4  |  tile 5  |  tile 6  |  tile 7  |   MX, pins face south
   +----------+----------+----------+----------+
   |          north feeder and drain band        |
   | APB  W0>  W1>  A0>  A1>  sched  <A2  <A3  <R0/R1 |
   |          south feeder and drain band        |
   +----------+----------+----------+----------+
   |  tile 0  |  tile 1  |  tile 2  |  tile 3  |   R0, pins face north
   +----------+----------+----------+----------+
   south edge: act_*, wgt_*, cmd_*, clk, rst_n, scan_*, test_mode
   west edge: APB ports, pclk, presetn

In the spine row, ``>`` and ``<`` mark the side on which an SRAM has its pins,
and sched is the scheduler's column. The sketch is not to scale.

ASAP7 is a FinFET process in which all transistor gates run one way, so the
SRAMs are placed only R0, R180, MX or MY and never rotated by 90 degrees. The
kit's abstract SRAM model would accept a rotated macro, and the fault would show
only once real SRAM layouts are merged. The floorplan check fails on an SRAM
placed R90 or R270.

Upright, a 256 x 128 SRAM is 16.72 um wide and 84 um tall, and a 256 x 64 is
16.72 x 42 um. Their pins lie on the west edge on M4, and MY turns the pin edge
east. All eight stand in one row across the spine:

- The two result SRAMs stack to 84 um in one column (``u_res_sram_1`` over
  ``u_res_sram_0``), so the row is seven columns, 117 um of SRAM.
- Each pin edge faces the spine's centre. West of the centre the SRAMs are MY
  (from the centre outwards ``u_act_sram_1``, ``u_act_sram_0``,
  ``u_wgt_sram_1``, ``u_wgt_sram_0``), and east of it they are R0
  (``u_act_sram_2``, ``u_act_sram_3``, then the result column).
- A logic column of 17.28 um stands in front of each pin edge, so no pin edge
  faces another macro, and the units that use an SRAM sit in front of it.
- The scheduler sits in a 38.88 um column at the spine's centre, between the two
  activation banks, so the broadcast reaches the outer tiles over at most half
  the die width. The APB logic and its synchronizers sit at the spine's west
  end, beside the APB pins.

The die follows from these sizes and from the tile's real outline at L = 5.

.. list-table::
   :header-rows: 1
   :widths: 50 24 26

   * - Item
     - Size
     - Source
   * - Four tiles
     - 4 x 106.92 = 427.7 um
     - tile floorplan
   * - Three channels
     - 2.16 + 8.64 + 2.16 = 13.0 um
     - channel limit
   * - Width with a 2.16 um edge margin each side
     - 445.8 um
     - on the 0.432 um placement grid
   * - Two tile rows
     - 2 x 72.09 = 144.2 um
     - tile floorplan
   * - SRAM row
     - 84 um
     - upright SRAM
   * - Two gaps for the SRAM halo and the feeder band
     - 2 x 6.48 = 13.0 um
     - estimate, see below
   * - Height with a 2.16 um edge margin each side
     - 247.1 um
     - on the 2.16 um row grid
   * - Die
     - 445.8 x 247.1 um, 110,140 um2
     - top floorplan

The plan had 430 x 200 um (86,000 um2) at L = 4, which left 68 um for the spine
and its bands. That cannot hold an 84 um SRAM, so the die grew by about 11% at
L = 4 (413 x 235 um in the first placed run), and the fifth lane adds another
14% through the tile's outline.

Each band holds about 640 flops at L = 5 (the row's copy of the issue group, 205
bits, plus the weight-load, drain request and drain data registers of four
tiles, and the tile reset register), roughly 220 um2 of flops. That is less than
one micron of height across the die, so the band's height is set by repeaters
and pin access rather than by its flops. Its horizontal wires can run on M6 over
the spine logic and over the SRAMs, which block M1 to M4 only. We keep a gap of
6.48 um for the band and the 1.08 um SRAM halo until the floorplan run shows
what the band needs.

The spine is about 412 x 84 um, or 34,600 um2, of which the SRAMs take
9,830 um2 and the spine logic about 3,000 um2. Its height is set by the SRAMs
alone, and the logic has room beside them.

Routing and pins
----------------

The tiles route M1 to M6. The top routes signals on M1 to M7 and crosses the
tiles north to south on M7 only, because M8 and M9 carry power. Horizontal top
wiring therefore stays in the spine, the bands and the channels.

- The streams, the command, ``clk``, ``rst_n``, the scan ports and ``test_mode``
  enter on the south edge and cross tiles 0 to 3 on M7 to the south band.
- The results leave on the north edge, crossing tiles 4 to 7 on M7.
- The APB ports, ``pclk`` and ``presetn`` enter on the west edge.

The south edge carries 498 pins, the north edge 139 and the west edge 83. The
east edge has none. Pins on the north and south edges are on M7, above the
tiles, and pins on the west edge are on M4, into the spine. ``clk`` enters on M5
at the centre of the south edge, below the clock trunk.

Clocking
========

One ``clk`` tree runs from the pin on the south edge through the central channel
to the spine, and from there to the eight tile clock pins, the spine's registers
and the SRAM clock pins. The spine's registers and SRAMs are balanced to the
arrival at the tile flops (tile pin plus the tile's internal insertion, which
the tile's timing views carry as clock latency), not to the tile pins. Balancing
to the tile pins would leave the tile flops 150 to 220 ps late against the spine
and break the 100 ps flat skew.

Insertion from the macro pin to every flop and SRAM is at most 595 ps at the
slow corner with the 5% late derate, so the nominal sum must stay below
595/1.05 = 566 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Segment
     - Nominal
     - With 5% derate
   * - Macro pin to tile clock pin
     - at most 387 ps
     - at most 400 ps
   * - Tile clock pin to tile flops, one clock-gate level, measured
     - 158.9 to 178.4 ps
     - 173.0 to 194.6 ps
   * - Limit
     - 566 ps
     - 595 ps

The plan allowed about 260 ps inside the tile. The routed tile's first clock
tree took at most 178.4 ps (run record: the tile's clock tree and routing), so
the split gives the top's tree up to 400 ps with the derate from the macro pin
to the tile's clock pins. A tile has at most one clock-gate level on any path, and the
spine's registers and SRAMs get their delay to the balance point from the top's
tree. Insertion and flat skew over all registers and SRAMs are measured by our
insertion and skew script at both corners.

``pclk`` has a separate small tree at the west end of the spine.

Clock-domain crossings
----------------------

Every crossing between ``clk`` and ``pclk`` has a maximum delay of one ``clk``
period (943 ps) and no hold check, because the synchronizers make the transfer
safe and only the delay into them matters.

- The three control bits cross to ``clk`` through two-flop synchronizers, as
  levels.
- A read of a ``clk``-domain register uses a four-phase request and acknowledge.
  The ``pclk`` side holds the register index with the request, and the ``clk``
  side captures the value into a hold register and raises the acknowledge. The
  hold register has no reset, so a read is never torn, and its value is stable
  while the acknowledge crosses.
- The compute-reset flag crosses to ``pclk`` through two flops for both its
  assertion and its release. The APB responses (``pready``, ``pslverr``,
  ``prdata``) come from ``pclk`` registers, so no response changes between
  ``pclk`` edges.

Reset
=====

Each reset pin goes through one synchronizer (``u_rst_sync_clk`` for ``rst_n``,
``u_rst_sync_pclk`` for ``presetn``), which asserts at once and releases on the
second clock edge. Every other register has a synchronous active-high reset
derived from the synchronizer output, because the kit's scan flops have no
asynchronous reset. ``test_mode`` bypasses both synchronizers.

- The reset is ORed into each functional clock-gate enable, at both levels.
  Without it a gated register (an accumulator row, say) would not see the
  synchronous reset.
- ``act_tready``, ``wgt_tready``, ``cmd_ready`` and ``res_tvalid`` are ANDed
  with the synchronizer output, which falls at once, so no transfer completes on
  the first edge of a reset.
- The tiles get ``rst_n`` through one register in each feeder band and register
  it again at their pins. A tile therefore enters and leaves reset two cycles
  after the top. No block can reach a tile within two cycles of the top leaving
  reset, and nothing a tile does in the two cycles after the top enters reset
  survives the tile's reset.

The outcome of each reset alone, as seen at the ports, is given in the interface
specification.

Scan and test
=============

The unit has two modes, functional and scan shift. Scan shift runs at 100 MHz
with both clocks at 10 ns, ``scan_en`` = 1 and ``test_mode`` = 1. Both levels
are fully scanned, and only the four flops of the two reset synchronizers stay off the chains, because they have
an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Registers
     - Planned length
   * - 2t + c
     - Tile t, chain c (c = 0, 1)
     - about 1,450 flops
   * - 16, 17
     - Top registers on ``clk``
     - about 1,500 flops each
   * - 18
     - Top registers on ``pclk``
     - about 50 flops

``scan_out`` is tied low in the RTL and the chains are stitched by location
after a first placement. Once the clock tree stands, each chain is stitched
again through the same flops, leaf by leaf of the tree, keeping its first and
last flop, so that a link between two flops sees no skew but where it changes
leaf. Clock gates are ``ICGx1`` cells with their test enable on ``scan_en``,
placed on the weight banks, the accumulator rows, the activation writer's
all-zero bits (groups of 16 words) and the wide pipeline registers. The SRAMs'
gates are ``ICGx5`` cells, also with their test enable on ``scan_en``.

``test_mode`` is static: it is set before the clocks start and held until they
stop. The layout is timed with ``scan_en`` free, at the functional clock with a
tenth of the period outside, and ``test_mode`` untimed. Sign-off times each mode
on its own with both held.

Power
=====

The tile has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its
supply pins. The spine has M1 and M2 rails and M5 straps. The top's own straps
are on M8 and M9, and M6 and M7 carry only the vias between them and down to
the tiles' M6 straps. An upright SRAM has its supply stripes on M4 running east
to west, so the spine's vertical M5 straps pick them up. The M9 straps are the
macro's supply pins.

The M8 and M9 straps are 1.76 um wide, just below the width from which the kit
asks for two cuts a via, and each rail has one every 6 um, the densest pitch that
keeps the 1 um spacing of wide metal. M6 and M7 allow no landing wider than
0.64 um across their direction, so a stack from the spine's M5 straps has five
rows of cuts and a stack down to a tile's M6 strap two columns of bar cuts.

The macro is fed by bumps with 16 um landing pads, each rail's on a 50 um lattice,
VSS 25 um east of VDD. A pad joins the two or three M9 straps of its rail below
it, and the drop analysis takes the supply at three points along each of them.
M9 has 0.4 ohm a square in the analysis, so a single point on one strap per bump
would overstate the drop near it. In a trial with OpenROAD's solver on the top
routed with the earlier grid, the cell powers of its sign-off run and 1.96 um
straps on a 6 um pitch, the worst drop was 1.7% with one point a bump and 1.0%
with the pads. The record of the top's grid and sign-off gives the figures of
the design as built.

Static IR drop is at most 3% per rail for the macro. The drops of the two levels
add, so we share the limit as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Share
     - Load in the analysis
   * - Tile
     - 1% (7 mV at 0.7 V)
     - The tile's workload power
   * - Top
     - 2% (14 mV at 0.7 V)
     - 4 mW per 256 x 128 SRAM and 2.5 mW per 256 x 64 (29 mW in all), the
       top's logic, and each tile's power from the tile's sign-off run

The current of all eight tiles flows through the top's straps, so the top's drop
analysis must carry it on top of the SRAMs' figures. The sign-off command takes
a hardened block's power from that block's run by default, and the first top
sign-off run is to confirm that it does so here.

Budgets
=======

Port budgets of the macro
-------------------------

The budgets outside the macro are fixed, and they are measured against the mean
clock arrival at the registers. What remains inside, after the 28 ps setup
uncertainty, must hold the path from the pin to the first register or from the
last register to the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``act_*``, ``wgt_*``
     - ``clk``
     - 520 ps
     - 395 ps
   * - ``res_*``
     - ``clk``
     - 425 ps
     - 490 ps
   * - ``cmd_*``
     - ``clk``
     - 375 ps
     - 540 ps
   * - APB
     - ``pclk``
     - 5 ns
     - 4.97 ns

Each port therefore meets one register with little or no logic. The stream
ports' registers sit in the south band, about 70 um from the pins over tiles 0
to 3 on M7, and the result port's registers sit in the north band. The ready
outputs pass one AND gate with the reset after their register.

Port budgets across the tile boundary
-------------------------------------

Both sides of the tile boundary are registers. The feeder band drives the tile's
inputs, and the band's drain data register takes ``drn_data``. The long wire is
outside the tile, because one feeder copy serves a whole row of four tiles and
reaches the farthest tile pin over about half the die width (about 205 um).
Inside, each pin meets its register across a few microns.

The tile's constraints give the outside 425 ps (45% of the period) on every
input and output. That leaves the tile 490 ps after uncertainty for a pin
register, far more than it needs. The split is a ceiling for the tile and not a
share of the top's path. The top is timed against the tile's timing views, which
carry the tile's real pin-to-register times, so the top gets back whatever the
tile does not use.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile pins
     - L = 5
     - L = 6
     - Per lane
   * - ``iss_*``
     - 205
     - 246
     - 41
   * - ``wld_*``
     - 38
     - 38
     -
   * - ``drn_*``
     - 69
     - 69
     -
   * - ``clk``, ``rst_n``, scan and test
     - 8
     - 8
     -
   * - Total
     - 320
     - 361
     -

The 107 um pin edge has about 2,220 tracks at the 0.048 um pitch of M5, so the
320 pins take one track in seven at L = 5.

Cells and area
--------------

The plan sized both levels at L = 4. The measured figures are at L = 5, from
``make signoff`` at 4f28bac unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 16 30 28

   * - Item
     - Plan
     - Measured at L = 5
     - Run
   * - Tile cells
     - 28,000
     - 25,324 synthesized, 26,775 placed, 27,767 routed
     - ``make signoff`` at 4f28bac
   * - Top cells, tiles and SRAMs excluded
     - 15,000
     - 22,803 synthesized, 31,554 placed, 34,528 routed
     - ``make signoff`` at 4f28bac
   * - Macro cells (8 tiles and the top)
     - 239,000
     - 245,754 placed, 256,664 routed
     - ``make signoff`` at 4f28bac
   * - Tile flops
     - about 2,900
     - 3,271
     - lane trial at fc7ede4
   * - Top flops
     - about 3,000
     - 4,742, of them 4,738 scan flops
     - ``make signoff`` at 4f28bac
   * - SLVT share at each level
     - at most 32% of cells
     - tile 6.6%, top 12.1%, routed
     - ``make signoff`` at 4f28bac

The locked limits plan 56,000 cells for the tile and 30,000 for the top, twice
the estimates, and the sign-off holds each level's synthesized logic to 1.5
times the planned figure.

In the plan's tile at L = 4, the 32 multipliers take about 11,000 cells and the
two files (2,048 flops) with their multiplexers about 10,000. The sums, the
pipeline registers and the control make up the rest. In the top, the window is
16 entries of 41 bits, and the scanner, feeders, stream and command logic,
loader, drain and APB make up the rest.

The top's own cells grow from synthesis to routing mostly by buffers. The
placed and routed netlists count them by name as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cells by name
     - Placed
     - Routed
   * - Synthesized logic, after timing repair
     - 22,254
     - 21,928
   * - Gates that timing repair rebuilt (``remap*``)
     - 752
     - 1,190
   * - Port buffers (``input*``, ``output*``)
     - 686
     - 686
   * - Repeaters and slew buffers (``load_slew*``, ``max_length*``, ``rebuffer*``),
       2,992 of the placed ones on nets into the tiles
     - 7,862
     - 7,557
   * - Hold cells (``hold*``)
     - 0
     - 2,747
   * - Clock tree and the SRAMs' clock buffers
     - 0
     - 420
   * - All
     - 31,554
     - 34,528

Hold cells were about 10,000 at the top and 2,800 in each tile before the
closure round (run record on the closure at cause), 542 in each tile now.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Area item
     - Estimate
   * - Eight tiles (floorplan at L = 5)
     - 8 x 7,708 um2
   * - Six 256 x 128 SRAMs (16.72 x 84 um)
     - 8,427 um2
   * - Two 256 x 64 SRAMs (16.72 x 42 um)
     - 1,404 um2
   * - Spine logic
     - about 3,000 um2
   * - Die
     - 110,140 um2 (445.8 x 247.1 um, top floorplan)

The tiles fill 56% of the die and the SRAMs 9%. The spine row is as long as
four tiles but holds only 117 um of SRAM and the logic columns in front of them,
so its ends are mostly empty. Narrower tiles would shorten it. The outline was
kept as it is at RTL freeze.

The macro is placed 144 times on the die, so each square micron here is paid 144
times.

Timing goal before the first full pass
--------------------------------------

Placed at the slow corner with scan flops, clock gates, 5% OCV and the 28 ps
uncertainty, each level must be within 5% of the 943 ps period (a worst slack of
-47 ps or better) before the first full pass through the flow.

Assertions in the RTL
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Property
   * - Scheduler
     - No candidate waits more than 4 cycles in the window
   * - Scheduler
     - No more than two candidates of one row are in the window
   * - Tile accumulator
     - Rows in one issue group are distinct
   * - Tile accumulator
     - A drain read and a lane write never fall in the same cycle
   * - Tile weight file
     - A pair keeps its weights in every cycle that does not write it
   * - Activation buffer
     - No bank is written and read in the same cycle
   * - Loader
     - Each write of a bank's new step lands after the last weight read of its
       old step

RTL freeze
==========

The RTL is frozen at commit 4916ef2, the last change to ``rtl/``. Both levels
were built from it to GDS and signed off as the run records say. Any later RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit. From the freeze on, CI also runs the coverage check at both
levels.

Status of the figures
=====================

The figures in this document are planning estimates or limits, except those
marked as coming from a floorplan or a run. The run records keep the measured
figures as they come.

The kit's SRAM models are abstract and characterized at the typical corner only,
so any timing through an SRAM at the slow or fast corner, and the SRAM power,
are estimates. The die size is an estimate until the top's floorplan run.
