=============
Design review
=============

The plan was reviewed against the requirements before design work started. The
review worked concrete cases through the plan and recomputed its budgets, and it
kept only faults that a failing case could show. Rows O1 to B4 are its findings,
grouped as ordinary operation (O), limits, errors and mode changes (E) and
budgets (B). A second review of the same kind covered the architecture as it
stood once design work had begun, and rows S1 to S5 are its findings. A third
covered the power changes of release 1.1 before their RTL: clock gates in front
of the SRAM macros (rows P1 to P6) and on the activation writer's all-zero bits
(rows P7 to P9). A fourth covered two more power changes of the same release,
each from a written plan and a trial RTL that had been built to measure it, and
before the RTL went into the design: radix-4 recoding in the lanes (rows P10 to
P14), and quiet inputs at the gated flops of the weight file and the
accumulator (rows P15 to P18).

Each fix below is part of the specification. The last column names the test or
run that covers the row. Their results are kept in the run records, and none is
recorded yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The weight stream wrote the two weight SRAMs alternately every cycle,
       while the loader needs both in the same cycle 16 times a step. A wave
       loading new weights ran dense steps at 48 cycles, or started about
       1,000 cycles late.
     - serious
     - The stream holds each even K row in a register and writes a pair to both
       SRAMs on the odd beat, leaving the other cycles to the loader. A loading
       wave's steps start as their pairs are stored and loaded.
     - Testbench run ``loading``, back-to-back weight-loading dense waves
       checked for 32-cycle steps
   * - O2
     - The eighth block of a dense word entering an empty window has seven
       candidates ahead, so bounding the wait by the count ahead allowed 15
       cycles from R to A. Keeping every entrant within 4 of the head never
       admits an eight-block word, and counting only certain issues read dense
       steps in 40 cycles.
     - serious
     - The wait is at most floor(a/L) + s. Words are admitted so that at most
       16 candidates wait and at most two share a row, counting the issues that
       are already certain.
     - RTL assertions on the wait bound and the row limit, and testbench run
       ``sparse`` with all nonzero blocks in one row
   * - O3
     - Half-zero steps took 20 to 21 cycles. Zero words still cost a scanner
       read each (zeros grouped along K), and waiting for a whole weight bank
       added a turn (zeros scattered).
     - moderate
     - The stream writer keeps one all-zero bit per activation word and the
       scanner skips those words. Block b is admitted once pairs 2b and 2b+1 of
       its step are loaded.
     - Testbench run ``workload``, half-zero step time for both patterns
   * - O4
     - A drain writes both result SRAMs for 64 cycles and blocks the output,
       and each stored beat takes the single port twice. One-step waves back
       to back settle at one wave per 128 cycles, with ``res_tvalid`` low for
       about 60 cycles a wave.
     - moderate
     - Drained beats bypass the store when it is empty and the output takes
       them. The interface specification states the 128-cycle floor under
       back-pressure and the gaps it causes.
     - Testbench run ``short``, one-step waves back to back with and without
       result back-pressure
   * - E1
     - No accumulator row is written during reset, so its clock gate does not
       open and the synchronous reset does not reach its flops. The first wave
       adds onto unknown values, and old partial sums survive a mid-wave reset.
     - serious
     - The reset is ORed into each functional clock-gate enable at both
       levels.
     - Four-state reset simulation ``make reset-sim`` (no unknown accumulator
       or control output, and bit-exact waves from a reset out of an unknown
       state), and testbench run ``reset_compute``, which resets mid-wave and
       checks the next wave
   * - E2
     - With ``rst_n`` held low, an APB status read waits for an acknowledge
       that the reset keeps clear, and a reset just after the acknowledge lets
       ``pclk`` capture a changing value.
     - serious
     - A compute-reset flag makes APB accesses to ``clk``-domain registers
       complete at once with ``pslverr`` and zero data, and a read in flight
       neither hangs nor tears (its synchronization is settled by S5).
     - Testbench run ``apb_reset``, APB reads across a compute reset alone
   * - E3
     - The reset synchronizer output falls at once, but a registered ready stays
       high until the next edge, so the upstream counts a beat or a whole
       command that the reset discards.
     - serious
     - ``act_tready``, ``wgt_tready``, ``cmd_ready`` and ``res_tvalid`` are
       ANDed with the synchronizer output, which is asserted asynchronously.
     - Testbench run ``reset_compute``, ``rst_n`` asserted between edges in
       mid-traffic and an access in the first cycle after release
   * - E4
     - An all-zero wave, or one whose last words are zero, never starts its
       drain, because nothing enters the window after its last block. Results
       return in order, so the unit stops.
     - serious
     - The scanner marks each wave's last word, zero or not, and the mark flows
       as an empty issue group that starts the drain at A.
     - Testbench run ``sparse``, an all-zero wave and a zero-tail wave
   * - E5
     - The result store's bandwidth on short waves, the same cause as O4.
     - moderate
     - As O4
     - As O4
   * - B1
     - About 850 ps of a cycle remain at the slow corner after uncertainty,
       scan and OCV. Weight read plus multiply (about 930 ps) and multiply plus
       sum (about 970 ps) both miss, and SLVT cannot help because the
       multipliers are over a third of all cells.
     - serious
     - One fused four-product dot-product tree a column, cut in carry-save form
       by the T1/T2 register and closed in LVT. A third lane stage is allowed.
     - Placed tile timing at the slow corner with scan, clock gates, OCV and
       uncertainty, and the SLVT share
   * - B2
     - Balanced at the tile pins, the tile flops arrive 150 to 220 ps after the
       spine registers. About 1,600 feeder-to-tile bits then need hold padding,
       and the port registers lose about 200 ps of stream budget.
     - serious
     - The spine's registers and SRAMs are balanced to the tile flops' arrival,
       using the tile's insertion carried in its timing views.
     - Flat insertion and skew script at both corners
   * - B3
     - A split of 220 + 330 ps gives 577 ps with the 5% late derate, and a
       large ASAP7 tree alone can take 300 ps, so the tile may need 250 to
       300 ps by itself.
     - serious
     - About 260 ps in the tile with at most one clock-gate level and about
       280 ps from the macro pin, against about 565 ps nominal, set from the
       tile's first clock tree.
     - Flat insertion script at the slow corner with derate
   * - B4
     - R90 turned the activation SRAMs' pin edge down, so every word would cross
       the SRAM row.
     - moderate
     - The row was to be placed R270. This fix is withdrawn, because S2 allows
       no rotated SRAM.
     - See S2
   * - S1
     - No rule said when the loader may overwrite a weight-file bank. Blocks
       still waiting in the window could read the weights of the bank's next
       step (for example a step 0 with only block 0 nonzero in all 16 rows).
     - serious
     - The loader writes a bank's next step only after the last block of the
       bank's old step has read its weights in T1, signalled by a retire
       handshake from the scanner. The RTL asserts the order, tracked from
       issue.
     - RTL assertion, and testbench run ``sparse`` with resident weights and
       only block 0 nonzero in step 0
   * - S2
     - The plan rotated SRAMs by 90 degrees, which a FinFET process does not
       allow because all gates must run one way. The kit's abstract SRAM model
       hides the fault until real SRAM layouts are merged.
     - serious
     - SRAMs are placed R0, R180, MX or MY only. The spine and the outline are
       derived from the upright sizes (16.72 x 84 um and 16.72 x 42 um), so the
       die grows (see the specification, section Floorplan). Supersedes B4.
     - Floorplan check on macro orientation, failing on R90 and R270
   * - S3
     - A drained beat could bypass the store and overtake a result beat that
       had already been read from the store but not yet sent.
     - serious
     - A beat bypasses only when the store is empty, no store read is in
       progress and the store's read register is empty.
     - Testbench run ``short``, sweeping the end of a result stall against a
       drain
   * - S4
     - The top's IR-drop budget named only the SRAMs' power, not the tiles'
       current that flows through the top's straps.
     - moderate
     - The top's drop analysis takes each tile's power from the tile's
       sign-off run, the sign-off command's default for a hardened block, on
       top of the SRAMs' fixed figures.
     - The top's sign-off runs count each tile with the 9.68 mW of the tile's
       own sign-off run in the power and IR checks
   * - S5
     - The compute-reset flag changed APB responses asynchronously to
       ``pclk``.
     - serious
     - Both edges of the flag pass two ``pclk`` flops before the APB logic, and
       ``pready``, ``pslverr`` and ``prdata`` come from ``pclk`` registers.
     - Testbench run ``apb_reset``, an APB read waiting while ``rst_n`` alone
       falls just before a ``pclk`` edge
   * - P1
     - A gate of the ``ICGx1`` size driving an SRAM's clock pin gives a 291 ps
       edge at the slow corner, over the macro's 227 ps, and 187 ps at the
       typical corner, over the 60 ps clock-pin limit of the sign-off.
     - serious
     - The SRAM gates are ``ICGx5`` cells behind their own wrapper
       (``smu_sram_clock_gate``), named in the RTL so that equivalence compares
       the same cell.
     - Sign-off checks clocks (clock-pin slew) and electrical on the top
   * - P2
     - The scanner's read decision follows the read data of the activation
       macros in the same cycle, so an enable equal to ``ce_in`` starts at the
       gated macro and ends at its own gate, and loses the gate's delay: about
       -95 ps of setup with ``ICGx1`` and -4 ps with ``ICGx5``.
     - serious
     - The activation gates open on a write or on the scanner's early read
       request, both from registered state. ``ce_in`` keeps the exact read and
       write. In a cycle with the gate open and ``ce_in`` low the macro's read
       data are undefined, as before, and the window does not take them.
     - RTL assertion that no activation macro is enabled behind a shut gate,
       seen to fire when the gates took writes alone; sign-off setup
   * - P3
     - A buffer in front of an ``ICGx1`` gate clocks the SRAMs 119 to 131 ps
       later than the flops at the slow corner, which takes the skew over every
       flop and SRAM to about 135 ps against 100.
     - serious
     - The gate takes the place of the buffer that fed the SRAM from the tree,
       on the same net. At the macro's load an ``ICGx5`` has about the delay of
       that ``BUFx4`` buffer at both corners.
     - ``make clock-figures``
   * - P4
     - With ``ICGx1`` the SRAM clock moves about 30 ps later at the fast
       corner, which takes 30 ps from the 50 ps hold at 976 macro input pins.
     - moderate
     - As P3. The delay of an ``ICGx5`` scales between the corners as the tree
       buffers do.
     - Sign-off hold at the fast corner, ``make hold-cells``
   * - P5
     - The clock tree stage finds the SRAMs by their clock pin. Changed
       naively, it would take the gate's one-pin output net off the tree, or
       leave the gates on the tiles' tree.
     - minor
     - The stage finds each SRAM's gate as the driver of the macro's clock net
       and moves the gate's clock pin, and stops when an SRAM's clock comes
       through no gate.
     - The top's clock tree stage
   * - P6
     - The specification said that every SRAM output is registered in the
       cycle after its read. The activation macros' read data decide the next
       read in the same cycle.
     - minor
     - The specification says so, and why a held or undefined read word is
       never taken. The saving rests on the kit's abstract SRAM model and is
       an estimate.
     - This document and the specification, section Memories
   * - P7
     - A check that a zero bit changes only in reset or with its word's write
       cannot see the fault that gating brings: a write lost behind a shut gate.
       The lost bit stays zero, its word is skipped, results stay exact and only
       the throughput drops.
     - moderate
     - An RTL assertion that every write lands in its zero bit.
     - The assertion, seen to fire on a copy whose gate for one group took
       reset alone
   * - P8
     - Thirty-two gated processes writing parts of one vector, with the bit
       chosen at run time, make one variable with 32 writers.
     - minor
     - Each group of 16 bits has a register of its own, assigned to its part
       of the vector.
     - Testbench on the RTL in the simulator and in the sign-off
   * - P9
     - The specification's list of clock gates lacked the zero-bit groups, and
       the saving counted the 32 gates' own clock pins as saved.
     - minor
     - The list names them, and the saving is net of the gates (about
       0.05 mW).
     - The specification, section Test
   * - P10
     - Sum bit 17 of the carry-save pair is always one and carry bit 1 is
       always zero (proved for every input), yet the plan registered them: 20
       flops a tile that never toggle and whose faults no test can see.
     - moderate
     - The T1 register holds sum bits 16 to 0 and carry bits 17 to 2, and T2
       puts the constants back, 69 flops a lane.
     - The lane bench (``make lane-sim``) checks both constants on every
       block, and the sign-off's coverage run
   * - P11
     - The gating that keeps a digit of three ones from being marked negative
       never changes a dot product (0 of 662,148 cases differ), so a mutant
       that drops it is equivalent, and the comment that its row stays all
       zero was wrong.
     - moderate
     - The gating stays, since the row then toggles as a zero digit's does,
       and the comment and the specification give the argument. A survivor
       there is answered as a term that serves power alone.
     - The sign-off's mutant run on the tile
   * - P12
     - The worst T1 path of release 1.1 (issue register, weight read, tree)
       had +35.6 ps at the slow corner, and the selector adds an XOR of 31 to
       49 ps.
     - moderate
     - The tile was placed and routed before the change was taken, with the
       slack of each read port reported.
     - The routed tile's read-port slacks (+35.1 to +55.5 ps in the trial with
       the lane change and the weight-file groups)
   * - P13
     - The half-adder row in T2 over all 18 bits repeated the adder's own first
       stage outside bits 6 to 8, about 140 cells a tile and a gate level.
     - minor
     - T2 adds the pair and the count as one sum.
     - T2 slack and cell count of the routed tile
   * - P14
     - The trial tile also held the weight-file and accumulator changes and a
       fixed core, so its figures could not be credited to the lanes alone.
     - minor
     - The power record gives each trial's changes and figures apart.
     - The run record on power
   * - P15
     - Holding each accumulator row's input at its output adds a keep net of
       64 loads a row that switches with the row's gate enable (0.41 a cycle),
       about 0.10 mW, against 0.06 to 0.08 mW saved at the flops, and it
       pulses the row's input at the end of each write.
     - moderate
     - The accumulator change was measured alone and dropped: the unit rose
       from 2.48 to 2.67 mW and the repair buffers from 0.66 to 0.87 mW.
     - The sign-off's power run of the trial tile
   * - P16
     - Loads come in bursts, so each group of four pairs sees the write word
       for four writes in a row, and the saving is nearer 0.11 to 0.14 mW than
       0.16 mW.
     - minor
     - The record gives the measured figure.
     - The sign-off's power run (weight file 0.62 to 0.39 mW in the trial)
   * - P17
     - With the write word by group, three pairs of the written group see it
       behind shut gates, and no check would show a pair that a gate opened
       wrongly overwrote before a later load replaced it.
     - moderate
     - An RTL assertion that a pair keeps its weights in every cycle that
       does not write it.
     - The assertion, seen to fire on a copy with one pair's gate held open
   * - P18
     - The group select repeats terms that the pair's own gate already checks
       (write valid, bank, group), so a mutant that drops one of them changes
       nothing at the ports.
     - minor
     - None in the RTL. A survivor there is answered in the run record.
     - The sign-off's mutant run on the tile
