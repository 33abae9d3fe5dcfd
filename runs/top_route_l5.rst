The top's clock tree, routing and first sign-off runs
=====================================================

The top went from its placed database to GDS with the stages of commit dbf1eeb,
on the routed tile's views and GDS (tile sign-off run of commit bd31a99).

Clock tree
----------

The tree builder balances only by the insertion that the tile's timing view
carries. A clock latency set on the tile's clock pins was ignored, so the tree
stage now stops when the tile's view carries none. The SRAMs' clock pins are
taken off before the tree and each SRAM then gets its own buffer, fed from an
ungated branch next to it. Hung straight onto leaf nets in the first pass, the
SRAM pins loaded them by about 25 fF each, and the clock slew reached 114 ps at
TT on 42 flop clock pins against the limit of 60.

Arrival at SS after routing, commit acbe88d (``final.clock_ss.txt``)::

   clock_arrival_flops_late_ss_ps min 334.3 max 372.2 mean 351.7 skew 37.9 pins 4693
   clock_arrival_sram_late_ss_ps min 359.4 max 403.2 mean 375.1 skew 43.8 pins 8
   clock_arrival_tile_late_ss_ps min 162.6 max 181.9 mean 171.1 skew 19.3 pins 8

With the tile's own 173.0 to 194.6 ps behind its clock pin, the tile flops land
at about 336 to 377 ps, with the top's flops and SRAMs, and far inside the
595 ps cap.

First whole sign-off run
------------------------

The first whole run (36 minutes, on the layout before the SRAM clock buffers)
gave SIGNOFF FAIL with 22 checks passed, among them equiv, rtl, lvs, routing,
grid, gatesim, coverage, mutants, levels and hold at every corner::

   fail output_setup/func/SS: -0.16877 ns (at least 0), rst_n to wgt_tready; 3 of 194 endpoints miss
   fail setup/func/SS: -0.013349 ns (at least 0), u_sched.blocked[10]$_SDFF_PP0_/QN to u_sched.g_lane[1].act_q[6]$_SDFF_PP0_/D
   fail removal/shift/SS: -0.037104 ns (at least 0), rst_n to u_rst_sync_clk.stage_1_n$_DFF_PN0_/RESETN
   fail slew/func/TT: 114.38 ps (at most 60), u_feed_north.tile_drn_row[4]$_DFF_P_/CLK; 42 of 4742 pins over
   fail slew/func/SS: 163 pins over; worst load_slew106958/A 0.4136 ns (at most 0.32)
   fail port_buffers: 54 ports meet logic with no buffer or pad between: act_tvalid, cmd_data[16], ...
   fail drop/VDD: 2.7854 % (at most 2), 19.5 mV at u_feed_north.tile_iss_act[96]$_DFF_P_
   fail drop/VSS: 2.9024 % (at most 2), 20.3 mV at u_tile_1
   fail rule/M6.W.2: 456, rule/M7.W.2: 144, rule/V6.S.1-2-3: 1467 markers, all in the grid's via arrays
   fail unread_input: 32 unread inputs not listed
   fail unlisted/func: 2193 crossings with no [[crossing]] entry

Diagnosis and fixes:

- ``rst_n`` to the ready outputs: the input delay of ``rst_n`` counted from the
  mean clock arrival, which added 387 ps, while its one-period bound ignores
  clock latency. The path itself takes 228 ps of the 423 ps that the output
  budget leaves. ``rst_n`` now counts from the clock pin's edge (commit
  acbe88d).
- Removal in shift mode: ``rst_n`` stays high through the shift, and the
  synchronizer's second stage resolves a late release, so the synchronizer's
  own removal checks are dropped in shift mode as in functional mode.
- Clock slew: the SRAM clock buffers above.
- Unread inputs and crossings: listed in the sign-off configuration with their
  reasons (the crossings by scheme: two-flop synchronizers, held data qualified
  by them, and the compute reset). A run of those two checks alone passed.
- The scheduler path (-13 ps) passed on the next layout (+40.8 ps worst slack
  at SS in the flow).
- Not fixed yet: the scan-enable slew (one BUFx2 drives 50 scan-enable pins,
  and the repair skips nets that case analysis holds constant, which sign-off
  does not), the unbuffered ports, the grid's via arrays (they need the wider cut
  pitches between M6 and M9), and the IR drop (a stronger grid or a bump model
  of the feed points).

Routed figures
--------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Overflow
     - Router DRC
   * - dbf1eeb, first run
     - 41,059
     - -167.2 / -426.7
     - +12.9 / +5.7
     - 0
     - 0
   * - acbe88d
     - 39,461
     - +40.8 / 0
     - +12.6 / +7.9
     - 0 (749 gcell edges over the adjusted capacity, all with free tracks)
     - 0

About 9,850 hold buffers stand at the SRAM inputs in the first run, since the
kit's SRAM model asks about 50 ps of hold.

Second and third whole sign-off runs
------------------------------------

The second whole run (on commit 3be8fab's layout) passed slack, clocks,
structure and crossings, and failed LVS and DRC on the GDS: the merge had been
given the tile's LEF by a relative path, which it reads from the DEF's folder,
so the four mirrored tiles of the north row landed one tile height too low::

   fail gds/cells: 8 cells differ between the GDS and the database: u_tile_4 (smu_tile) is not at its place in the GDS, ...

Its levels check also failed, because a dry run of ``make signoff`` (``make
-n`` still runs recursive make lines) had emptied the tile's sign-off folder.
We fixed the merge (commit 4eb8721), rebuilt both levels from the committed
flow, ran the tile's whole sign-off again (SIGNOFF PASS, same figures) and then
the top's (``signoff_smu_top.txt``), which gave SIGNOFF FAIL with 26 checks
passed and three failed::

   fail slew/func/SS: 116 pins over; worst u_act_wr.bank_zero[161]$_SDFFE_PP0P_/SE 0.4732 ns (at most 0.32)
   fail port_buffers: 56 ports meet logic with no buffer or pad between: act_tvalid, cmd_data[16], ...
   fail drop/VDD: 2.6396 % (at most 2), 18.5 mV at u_tile_0 (55.62, 36.537)
   fail drop/VSS: 2.8907 % (at most 2), 20.2 mV at u_tile_1 (164.916, 36.153)
   fail rule/M6.W.2: 455, rule/M7.W.2: 148, rule/V6.S.1-2-3: 1515 markers in the grid's via arrays

Setup slack is +49.9 ps at SS and hold +5.96 ps at FF in both modes, clock skew
33 ps, port skew 20 ps and clock slew 32.8 ps. The power check counted each tile
with the 9.68 mW of its own run, for 148.5 mW in all (131.0 mW of it in the
macros). The IR drop is higher than in the second run, which had counted the
tiles at their Liberty power only. Each remaining miss stands in
``signoff/pending``.

Flat timing and clock figures
-----------------------------

``make clock-figures`` and ``make flat-timing`` read both levels' routed
netlists and parasitics at commit 4eb8721 in OpenSTA.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Insertion from ``clk`` to every flop and SRAM, 30,877 sinks, SS late
     - 328.4 to 403.2 ps (at most 595)
   * - Skew over the same sinks
     - 74.8 ps (at most 100)
   * - Flat setup WNS at SS, functional mode
     - +28.5 ps, TNS 0
   * - Flat hold WNS, functional mode, SS and FF
     - +6.6 ps and +4.1 ps
   * - Hold inside the tiles, flat, SS and FF
     - +21.6 ps and +8.4 ps, as in the tile's own run
   * - Shift mode, setup and hold at SS and FF
     - all timed slacks positive; no path out of the tiles is timed

In shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so the tiles' gated registers and the paths out of them are
untimed there, and the script fails, as it must for a group it cannot time. The
sign-off command times those paths at each level, and both pass. The flat hold
at FF (+4.1 ps) is below the tile's own margin of 10 ps, which we keep because
flat timing reads hold a few picoseconds worse than a level alone.

A clock-figures run with the insertion limit lowered to 450 ps failed as it
should (``clock figures: insertion 453.3 ps above 450 ps`` on an earlier
layout), and flat timing with every hundredth net taken out of a copy of the
tile's parasitics stopped on 2,503 drivers without parasitics.
