====================
Gaiban-SMU interface
====================

The macro takes wave commands, an activation stream and a weight stream, and
returns one 16 x 16 INT32 result tile for every command on the result stream.
Computation runs on ``clk``. A small APB slave on a separate clock ``pclk``
gives identification, control, status, sticky errors and counters. The two
clocks are asynchronous to each other.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 9 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Compute reset, active low, asserted asynchronously
   * - ``act_tdata``
     - in
     - 256
     - ``clk``
     - Activation beat
   * - ``act_tvalid``
     - in
     - 1
     - ``clk``
     - Activation beat valid
   * - ``act_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a wave's activations
   * - ``act_tready``
     - out
     - 1
     - ``clk``
     - Activation beat taken
   * - ``wgt_tdata``
     - in
     - 128
     - ``clk``
     - Weight beat
   * - ``wgt_tvalid``
     - in
     - 1
     - ``clk``
     - Weight beat valid
   * - ``wgt_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a weight set
   * - ``wgt_tready``
     - out
     - 1
     - ``clk``
     - Weight beat taken
   * - ``res_tdata``
     - out
     - 128
     - ``clk``
     - Result beat
   * - ``res_tvalid``
     - out
     - 1
     - ``clk``
     - Result beat valid
   * - ``res_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a result tile
   * - ``res_tuser``
     - out
     - 8
     - ``clk``
     - Tag of the wave that the beat belongs to
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - Result beat taken
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - Command valid
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - Wave command
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - Command taken
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - APB address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB select, enable and direction
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - APB write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - APB read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 19
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 19
     -
     - Scan chain outputs

The streams carry no ``tkeep``, ``tstrb`` or ``tid``, and all bytes of a beat
are valid.

Transfers
=========

A beat or a command is transferred at a rising ``clk`` edge at which its valid
and ready are both 1. The sources follow the AXI4-Stream rules: once a source
raises valid, it holds valid, data and last until the transfer.

The unit follows the same rules on the result stream. Once ``res_tvalid`` is 1,
the beat, ``res_tlast`` and ``res_tuser`` stay unchanged until the beat is
taken. A compute reset is the only exception, because it drops ``res_tvalid`` at
once and discards the beat.

The unit may hold any of its ready outputs low for any number of cycles. A
source must therefore offer commands, activation beats and weight beats
independently of each other, because the unit may wait for one interface before
it takes the next transfer on another (for example, it may take no activation
beat of a wave before the wave's command). With all sources following these
rules and the result sink taking beats, all transfers complete.

Wave command
============

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - steps
     - Step count minus one, so a wave has 1 to 16 steps (S)
   * - 4
     - load
     - 1 when the wave brings a new weight set of 32 x S beats
   * - 7:5
     - reserved
     - Must be 0
   * - 15:8
     - tag
     - Returned on ``res_tuser`` with each beat of the wave's result
   * - 63:16
     - reserved
     - Must be 0

All values of the steps field are valid. Commands run in the order they are
taken, and each returns one result tile of 64 beats.

Stream formats
==============

A_s is the 16 x 32 activation tile and W_s the 32 x 16 weight tile of step s,
both signed INT8 in two's complement.

Activation beat
---------------

One activation beat holds block b of rows 8g to 8g+7 of step s. Row 8g+i sits in
bits 32i+31 to 32i, and within it K index 4b+j sits in byte j.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``act_tdata`` bits
     - Content
   * - 32i + 8j + 7 to 32i + 8j
     - A_s[8g + i][4b + j], for i = 0 to 7 and j = 0 to 3

Within a wave, beat m = 16s + 2b + g, so a step runs b = 0 to 7 with g = 0 and
then g = 1 for each b. A wave of S steps has 16 x S beats, and ``act_tlast``
belongs on beat 16S - 1.

Weight beat
-----------

One weight beat holds K row k of the 32 x 16 weight tile of step s.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``wgt_tdata`` bits
     - Content
   * - 8c + 7 to 8c
     - W_s[k][c], for c = 0 to 15

Within a set, beat m = 32s + k (k = 0 to 31). A set of S steps has 32 x S beats,
and ``wgt_tlast`` belongs on beat 32S - 1. Only commands with the load bit have
a set, and the sets follow each other in the order of those commands.

Result beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``res_tdata`` bits
     - Content
   * - 32j + 31 to 32j
     - C[r][4q + j], for j = 0 to 3

Beat n = 4r + q carries row r (0 to 15) and column group q (0 to 3). A tile has
64 beats, ``res_tlast`` is 1 on beat 63 only, and ``res_tuser`` carries the
command's tag on all 64 beats.

Result values
-------------

For a wave of S steps,

   C[r][c] = sum over s = 0 to S-1 and k = 0 to 31 of A_s[r][k] x W_s[k][c],

taken modulo 2^32 and returned as a two's complement INT32. A wave with the load
bit uses the set it brings as W_s. A wave without it uses the resident set,
which is the set of the most recent loading wave since the compute reset. Step s
of such a wave uses step s of the resident set if that set has more than s
steps, and zero weights otherwise (see Waves without weights).

Normal operation
================

A wave needs its command, its 16 x S activation beats and, with the load bit,
its 32 x S weight beats. The unit computes the wave's steps as the beats arrive,
drains the result and returns it on the result stream. A loading wave's steps
start as its weight pairs arrive, not after the whole set, and it may return its
result before the last beats of its set are taken. The rest of the set is still
taken, and the set stays resident for the waves that follow.

The activation buffer holds two waves, so the unit takes the next wave's command
and activations while it computes the current one. Back-to-back waves are then
separated only by the drain, and steps within a wave follow each other with no
gap.

Throughput
----------

We measure the sustained step time at the ports from back-to-back waves with
resident weights, no stalls on the input streams and ``res_tready`` held at 1.
P16 and P8 are the steady-state distances between consecutive ``res_tlast`` of
waves of 16 and of 8 steps. The step time is (P16 - P8) / 8, which removes the
drain and the fixed latencies.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Workload
     - Limit
     - At L = 5
   * - Dense steps
     - step time x L / 128 at most 1.01
     - at most 25.86 cycles
   * - Half of each step's blocks zero
     - recorded as step time x L / 64
     - 16 to 18 cycles expected

The half-zero figure is measured for zeros grouped along K (whole beats zero)
and for zeros scattered over the step, and the scattered one is reported.

APB
===

The APB slave follows APB3 (``pready`` and ``pslverr``, no ``pprot`` or
``pstrb``). Registers are 32 bits and word aligned, and ``paddr[1:0]`` is
ignored. ID and CTRL live in the ``pclk`` domain. STATUS, ERROR and the four
counters live in the ``clk`` domain and are read through a request and
acknowledge handshake.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Address
     - Name
     - Domain
     - Access
     - Content
   * - 0x000
     - ID
     - ``pclk``
     - RO
     - 0x534D in bits 31:16, version 0x01 in bits 15:8, L in bits 7:0
       (0x534D0105 at L = 5)
   * - 0x004
     - CTRL
     - ``pclk``
     - RW
     - Control bits, reset to 0 by ``presetn`` only
   * - 0x008
     - STATUS
     - ``clk``
     - RO
     - Unit state at the cycle the read is taken
   * - 0x00C
     - ERROR
     - ``clk``
     - RO
     - Sticky errors
   * - 0x010
     - CYCLES
     - ``clk``
     - RO
     - ``clk`` cycles with STATUS.busy = 1: a busy period from edge e1 to
       edge e2 adds e2 - e1
   * - 0x014
     - BLOCKS
     - ``clk``
     - RO
     - Nonzero blocks issued
   * - 0x018
     - WAVES
     - ``clk``
     - RO
     - Waves whose last result beat has been taken
   * - 0x01C
     - STALLS
     - ``clk``
     - RO
     - Cycles with ``res_tvalid`` = 1 and ``res_tready`` = 0

Addresses 0x020 to 0xFFC are unmapped. Bits not listed below read as 0.

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 56

   * - Register
     - Bit
     - Name
     - Meaning
   * - CTRL
     - 0
     - count_stop
     - The four counters hold their values while 1
   * - CTRL
     - 1
     - count_clear
     - The four counters are held at zero while 1
   * - CTRL
     - 2
     - error_clear
     - ERROR is held at zero while 1
   * - STATUS
     - 0
     - busy
     - 1 from the ``clk`` edge that takes a command until the edge after the
       one that takes the last result beat of every command taken
   * - STATUS
     - 4:1
     - pending
     - Commands taken and not yet fully returned, saturating at 15
   * - STATUS
     - 5
     - stalled
     - ``res_tvalid`` = 1 and ``res_tready`` = 0 in the cycle the read is taken
   * - ERROR
     - 0
     - ACT_TLAST
     - An activation beat had ``act_tlast`` in the wrong place
   * - ERROR
     - 1
     - WGT_TLAST
     - A weight beat had ``wgt_tlast`` in the wrong place
   * - ERROR
     - 2
     - CMD_RSVD
     - A command had a reserved bit set
   * - ERROR
     - 3
     - NO_WEIGHTS
     - A step of a wave without the load bit found no resident weights and ran
       with zero weights

A nonzero block is one row's four activations of one block index and step that
are not all zero. The counters are 32 bits wide and wrap. When count_stop and
count_clear are both 1 the counters read zero. ACT_TLAST, WGT_TLAST and
CMD_RSVD are set at the second ``clk`` edge after the one that takes the beat or
command concerned, and NO_WEIGHTS before the last result beat of its wave is
offered. A compute reset clears ERROR and the counters.

CTRL takes the written value at the ``pclk`` edge that ends the write's setup
phase. Its bits reach the ``clk`` domain through two-flop synchronizers, and the
counters and ERROR follow them from one of the first four ``clk`` edges after
that ``pclk`` edge. A testbench must not rely on the exact edge.

Access timing
-------------

An access starts with a setup phase (``psel`` = 1, ``penable`` = 0) and ends in
the access-phase cycle in which ``pready`` is 1. ``pready``, ``pslverr`` and
``prdata`` come from ``pclk`` registers, so they change only at ``pclk`` edges,
except that ``pready`` falls as soon as ``presetn`` falls.
``prdata`` is defined only in the completing cycle of a read and ``pslverr``
only in a completing cycle.

.. list-table::
   :header-rows: 1
   :widths: 44 18 14 24

   * - Access
     - Wait states
     - ``pslverr``
     - ``prdata``
   * - Read of ID or CTRL
     - none
     - 0
     - the register
   * - Write of CTRL
     - none
     - 0
     -
   * - Write of ID, STATUS, ERROR or a counter (ignored)
     - none
     - 0
     -
   * - Read of a ``clk``-domain register
     - see below
     - 0
     - the register
   * - Access to an unmapped address
     - none
     - 1
     - 0
   * - Access to a ``clk``-domain register while the compute-reset flag is set
     - none
     - 1
     - 0

The last row takes precedence over the others.

A read of a ``clk``-domain register waits for the handshake. The ``pclk`` side
holds the register index with its request, the ``clk`` side copies the register
into a hold register and acknowledges, and the access completes after the
acknowledge has passed two ``pclk`` flops. Before a new request the ``pclk``
side waits for the previous acknowledge to fall. The number of wait states
depends on the clock phase and is not fixed. With the functional clocks an
access completes within 10 ``pclk`` cycles of the start of its access phase. The
value read is the register as it stood in one ``clk`` cycle during the access,
and it is never a mix of two values.

Where requests meet
===================

This section gives the outcome wherever two requests meet on one address or
resource, or says that the order is free.

Misplaced tlast
---------------

Framing follows the step count of the command, never ``act_tlast`` or
``wgt_tlast``. A tlast on any beat other than the expected last one, or a
missing tlast on the expected last beat, sets ACT_TLAST or WGT_TLAST. The beats
are used as the command frames them, so a wave whose beat count matches its
command still returns the correct result. A stream whose beat count differs
from its commands is framed by the commands all the same, so the waves after it
are framed wrongly until a compute reset.

Reserved command bits
---------------------

A command with any of bits 7:5 or 63:16 set runs as if they were 0, and CMD_RSVD
is set.

Waves without weights
---------------------

A wave without the load bit whose step s has no resident step (no set has been
loaded since the compute reset, or the resident set has s steps or fewer) runs
that step with zero weights and sets NO_WEIGHTS. Its activation beats are taken
as usual, and the step adds nothing to the result. A first wave without weights
after a compute reset therefore returns a tile of zeros. BLOCKS is exact only
for traffic without this error, because blocks of a step that runs with zero
weights may or may not be counted.

Commands and streams
--------------------

The order in which the unit takes commands, activation beats and weight beats is
free within the rules of the section Transfers. The unit takes a wave's
activation beats into the bank that the scanner has released. A weight beat
offered before its loading command may be taken or held, and either is correct.
Commands are taken while earlier waves are in flight, and the depth of the queue
is not specified beyond the count in STATUS.

Weight stream and loader on the weight store
--------------------------------------------

The weight stream and the loader share the two weight SRAMs. The stream writes a
pair of K rows on each odd beat, and the loader reads in the other cycles. When
the loader falls more than two pairs behind the stream and has a free weight-file
bank, ``wgt_tready`` falls until the loader has caught up or has no free bank. A new set
overwrites a word of the store only after all earlier commands have loaded that
word, and ``wgt_tready`` stays low until then. Each wave therefore computes with
the set it brings or with the resident set as defined above, and never with a
mix of sets.

Writer and scanner on the activation banks
------------------------------------------

Wave n, counted from the compute reset, is written to bank n mod 2. The writer
starts a bank only after the scanner has read the last word it needs from it,
and ``act_tready`` stays low until then. The scanner reads a bank only once it
holds a whole wave. No bank is written and read in the same cycle, and each wave
computes with its beats only.

Loader and waiting blocks on the weight-file banks
--------------------------------------------------

Step n, counted from the compute reset, uses weight-file bank n mod 2, so step
n+2 overwrites the bank of step n. Blocks of step n may still wait in the window
after the loader has finished the step (for example when only block 0 of each
row is nonzero). The loader starts step n+2 only after the last block of step n
has read its weights, so each block computes with the weights of its step.

Drain against the next wave
---------------------------

The next wave's first block reaches the accumulators only after the drain has
read and cleared every row. Each result tile therefore holds the products of its
wave alone, and a wave's accumulators start from zero.

Result back-pressure
--------------------

The drain delivers one beat a cycle, 64 beats a wave. A drained beat goes
straight to the output register only when the result store holds no beat, no
store read is in progress, the store's read register is empty, and the output
register is empty or is being taken in that cycle. Otherwise the beat is written
to the store, which holds four result tiles, and leaves through it. The drain
waits while the store is full.

- Beats leave in drain order and tiles in command order, whatever ``res_tready``
  does. No beat overtakes another, and none is lost or repeated.
- With ``res_tready`` held at 1 and the store empty when a drain starts, the
  wave's 64 beats leave on 64 consecutive cycles.
- Once a beat has entered the store, the beats behind it pass through the store
  until it is empty with no read pending. Each of them takes the store's single
  port twice (a write and a read), so the store passes at most one wave per 128
  cycles.
- One-step waves back to back complete faster than that, so once back-pressure
  has put a beat into the store they settle at one wave per 128 cycles, even
  with ``res_tready`` held at 1 afterwards. The mean distance between
  consecutive ``res_tlast`` is then 128 cycles, within 1%. ``res_tvalid`` is 1
  for 64 of each 128 cycles on average. Where the gaps fall depends on how the
  drain's writes and the output's reads share the port, and it is not specified.
- The store empties, and the unit returns to 64-beat bursts, only when waves
  complete less often than once per 128 cycles.

Counters and control
--------------------

When a counter's increment and count_clear meet in one cycle, the clear wins.
When an error event and error_clear meet, the clear wins. A read that meets a
counter increment returns the value before or after it, and either is correct.

Resets
======

No port takes a transfer while the logic behind it is in reset.

Compute reset alone
-------------------

``rst_n`` low returns the whole ``clk`` domain to idle.

- Queued commands, waves in flight, buffered activations and weights, stored
  results and partial sums are dropped. The accumulators are zero afterwards.
- The resident weight set is forgotten, so the next wave without the load bit
  runs with zero weights and sets NO_WEIGHTS.
- ERROR and the four counters clear. CTRL keeps its value.
- ``act_tready``, ``wgt_tready``, ``cmd_ready`` and ``res_tvalid`` fall as soon
  as ``rst_n`` falls, even between ``clk`` edges, and stay low while ``rst_n``
  is low. No transfer completes at the first edge after ``rst_n`` falls or at
  any edge while it is low.
- Wave and step numbering restart from 0, so the next wave uses activation bank
  0 and weight-file bank 0. The upstream restarts its streams from a command
  boundary and discards what it had in flight.

A transfer offered from the first cycle after ``rst_n`` rises is not taken at
the first or the second rising ``clk`` edge after the rise, because the reset
synchronizer releases on the second edge. From the third edge on it may be
taken, and it is taken exactly once.

APB during a compute reset
--------------------------

The ``clk`` domain holds a compute-reset flag during its reset and for 32
``clk`` cycles after release, so that a short ``rst_n`` pulse is seen by
``pclk``. Both edges of the flag pass two ``pclk`` flops before the APB logic.

- While the synchronized flag is 1, an access to a ``clk``-domain register
  completes without wait states, with ``pslverr`` = 1 and ``prdata`` = 0.
- A read that is waiting for its acknowledge when the flag rises completes with
  ``pslverr`` = 1 and ``prdata`` = 0 as soon as the flag is seen, or normally if
  its acknowledge arrives first. In either case it completes within the 10-cycle
  bound of the section Access timing, and its value is never torn.
- Accesses to ID and CTRL are not affected.

With the functional clocks and a compute reset at least 3 ``pclk`` cycles long,
an access to a ``clk``-domain register whose setup phase ends within 3 ``pclk``
cycles of ``rst_n`` rising completes with ``pslverr`` = 1. After any compute
reset, one whose setup phase starts 8 or more ``pclk`` cycles after the rise
completes normally. In between, either outcome is correct.

APB reset alone
---------------

``presetn`` low returns the APB logic to idle and CTRL to 0, and ``pready`` is 0
while it is low. An access in progress is dropped. Compute traffic goes on
untouched, except that CTRL's bits reach the ``clk`` domain as 0, so counters
that were stopped resume counting.

An access pending when the APB logic leaves reset, including one whose setup
phase falls in the first ``pclk`` cycle after ``presetn`` rises, completes
normally. It sees wait states until the APB logic leaves reset at the third
``pclk`` edge after the rise, even for a register that otherwise answers without
wait states.

An APB reset clears the synchronized compute-reset flag. While a compute reset
is still in progress, the flag shows it again from the second ``pclk`` edge
after the APB logic leaves reset, and a read of a ``clk``-domain register in
between waits and then completes with ``pslverr`` = 1, and a write completes
without waiting for the flag, with ``pslverr`` = 0.

Test ports
==========

In functional operation ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is
ignored. In scan shift both clocks run at 10 ns with ``scan_en`` = 1 and
``test_mode`` = 1, and ``test_mode`` bypasses the reset synchronizers so the
resets come straight from their pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Registers
   * - 2t + c, t = 0 to 7, c = 0, 1
     - Chain c of tile t
   * - 16, 17
     - Top registers on ``clk``
   * - 18
     - Top registers on ``pclk``

Tile ports
==========

``smu_tile`` is hardened once and placed eight times. Tile t owns result columns
2t and 2t+1, and its column 0 is the lower of the two. Each input and output is
registered next to its pin. L is ``smu_pkg::LANES`` and the tile takes no
parameter.

.. list-table::
   :header-rows: 1
   :widths: 18 7 10 65

   * - Port
     - Dir
     - Width
     - Function
   * - ``iss_valid``
     - in
     - L
     - Lane i carries a block
   * - ``iss_row``
     - in
     - 4L
     - Accumulator row of lane i in bits 4i+3 to 4i
   * - ``iss_blk``
     - in
     - 3L
     - Block index of lane i in bits 3i+2 to 3i
   * - ``iss_bank``
     - in
     - L
     - Weight-file bank of lane i
   * - ``iss_act``
     - in
     - 32L
     - Activations of lane i in bits 32i+31 to 32i, byte j for K index
       4 x blk + j
   * - ``wld_valid``
     - in
     - 1
     - Weight pair write
   * - ``wld_bank``
     - in
     - 1
     - Weight-file bank written
   * - ``wld_pair``
     - in
     - 4
     - Pair p, K rows 2p and 2p+1
   * - ``wld_data``
     - in
     - 32
     - W[2p][2t] in bits 7:0, W[2p][2t+1] in 15:8, W[2p+1][2t] in 23:16,
       W[2p+1][2t+1] in 31:24
   * - ``drn_valid``
     - in
     - 1
     - Drain read of one row
   * - ``drn_row``
     - in
     - 4
     - Row to drain
   * - ``drn_data``
     - out
     - 64
     - C[row][2t] in bits 31:0, C[row][2t+1] in bits 63:32
   * - ``clk``
     - in
     - 1
     - Compute clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized by the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - The tile's two scan chains

Timing at the tile pins, with an input present at the pins in cycle t:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input in cycle t
     - Effect
   * - Issue group
     - Weight read in t+1, accumulator rows updated at the end of t+3
   * - Weight pair
     - Written at the end of t+1, seen by a read in t+2
   * - Drain read
     - Row read and cleared in t+1, ``drn_data`` at the pins in t+2
   * - ``rst_n`` low
     - All registers holding state are reset at the end of t+1, and the
       weight file and accumulators read zero afterwards

The top guarantees, and the tile asserts, that the rows of one issue group are
distinct and that a drain read never falls in the cycle of an accumulator
update. A row updated at the end of one cycle is read correctly by an update in
the next. A weight-file read in the cycle of a write to the same pair sees the
old value.
