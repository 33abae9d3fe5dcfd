Runs
====

Every run that decided something, at 943 ps. Slacks are at SS with 5% OCV and
28 ps of uncertainty, ideal clocks before the clock tree. Area is the die's. A
dash is a figure that the stage does not give yet. Each record beside this table
gives the reports, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells placed
     - Record
   * - tile-l4-place
     - fc7ede4
     - tile
     - placement
     - +55.4
     - 0
     - -
     - -
     - -
     - 6,546
     - 22,880
     - First placed runs at four lanes
   * - top-l4-place-26
     - before fc7ede4
     - top
     - trial global route
     - not kept
     - not kept
     - not kept
     - 257 edges
     - -
     - not kept
     - not kept
     - First placed runs at four lanes
   * - top-l4-place
     - fc7ede4
     - top
     - trial global route
     - +12.4 (+45.4 placed)
     - 0
     - +7.4
     - 0
     - -
     - 97,012
     - 26,697
     - First placed runs at four lanes
   * - tile-l5-synth, tile-l6-synth
     - fc7ede4
     - tile
     - placement
     - +50.2, +14.3
     - 0
     - -
     - -
     - -
     - 7,708, 8,982
     - 26,775, 32,252
     - Lane trial
   * - tile-l5-place
     - c9cc170
     - tile
     - placement
     - +50.2
     - 0
     - -
     - -
     - -
     - 7,708
     - 26,775
     - Placement at five lanes
   * - top-l5-place
     - c9cc170
     - top
     - placement
     - +28.6
     - 0
     - -
     - -
     - -
     - 110,140
     - 31,558
     - Placement at five lanes

Testbench and mutant runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Record
   * - testbench at L = 5 before the loader fix
     - b0130fd
     - run ``loading`` failed, 32.44 cycles a step
     - Weight-loading waves at five lanes
   * - ``make function-top``
     - c9cc170
     - lock, design, bench and mutants passed, three control survivors
     - Testbench and mutants at five lanes
   * - ``make function-tile``
     - c9cc170
     - lock, design, bench and mutants passed, one survivor
     - Testbench and mutants at five lanes
   * - locked testbench, run ``sparse``, before the command queue mend
     - 206ba27
     - failed: wave 33's results wrong, stopped after 20 errors
     - Command queue
   * - ``make function-top`` on the command queue mend
     - aeeca63
     - lock, design, bench (15 of 15), mutants and coverage passed, two control survivors, throughput figures unchanged
     - Command queue
   * - ``make interface-probes``
     - 8542ec7
     - ran to the end: CYCLES adds e2 - e1; CMD_RSVD and ACT_TLAST set at the second edge; after an APB reset a STATUS write ends at edge 4 or 5 with pslverr 0, a read at edge 6 with pslverr 1
     - Interface probes
   * - ``make interface-probes`` on a reset probe that left rst_n high
     - 8542ec7, the copy uncommitted
     - failed as it should: the probe's error fired, status 1
     - Interface probes

Routing and sign-off
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells placed
     - Record
   * - tile-l5-route
     - bd31a99
     - tile
     - GDS
     - +25.0
     - 0
     - +8.4 (FF)
     - 0
     - 0 (router)
     - 7,708
     - 29,716
     - The tile's clock tree and routing
   * - tile sign-off
     - bd31a99
     - tile
     - SIGNOFF PASS
     - +34.7
     - 0
     - +8.0
     - 0
     - passed
     - 7,708
     - 29,716
     - signoff_smu_tile.txt
   * - top-l5-route
     - acbe88d
     - top
     - GDS
     - +40.8
     - 0
     - +7.9 (FF)
     - 0
     - 0 (router)
     - 110,140
     - 39,461
     - The top's clock tree, routing and first sign-off runs
   * - top sign-off, third run
     - 4eb8721
     - top
     - SIGNOFF FAIL (ir, drc, electrical)
     - +49.9
     - 0
     - +5.96
     - 0
     - 2,118 (grid)
     - 110,140
     - 39,445
     - The top's clock tree, routing and first sign-off runs
   * - top sign-off, fourth run
     - 6f6afab with the port buffers of 9ca9145, not yet its held scan-enable tree
     - top
     - SIGNOFF FAIL (electrical)
     - +36.9
     - 0
     - +10.9
     - 0
     - 0
     - 110,140
     - 44,390
     - Top: grid, port buffers, scan enable and the sign-off from a clean checkout
   * - first make signoff from a clean checkout
     - 92fa8b1
     - both
     - tile SIGNOFF PASS, top SIGNOFF FAIL (slew on one net)
     - +39.9
     - 0
     - +9.3
     - 0
     - 0
     - 110,140
     - 42,562
     - Top: grid, port buffers, scan enable and the sign-off from a clean checkout
   * - make signoff from a clean checkout
     - 8974ae3
     - both
     - SIGNOFF PASS at both levels
     - tile +34.7, top +39.9
     - 0
     - tile +8.0, top +9.3
     - 0
     - 0
     - 110,140
     - 42,562
     - Top: grid, port buffers, scan enable and the sign-off from a clean checkout; signoff_smu_tile.txt, signoff_smu_top.txt
   * - top closure trials p1 and a to h
     - working tree on 4fb47bc
     - top
     - routing, on the tile views of 8974ae3
     - +5.8 to +65.7 (routed)
     - 0
     - +11.9 to +15.0 at FF
     - 0
     - 0
     - 110,140
     - about 31,900
     - Closure at cause: hold cells, scan constraints, extraction and checks
   * - first make signoff after the closure
     - 48db2b6
     - both
     - tile SIGNOFF PASS, top SIGNOFF FAIL (equivalence, gate-level simulation)
     - -
     - -
     - -
     - 0
     - 0
     - 110,141
     - 31,956
     - Closure at cause: hold cells, scan constraints, extraction and checks
   * - make signoff from a clean checkout
     - 4f28bac
     - both
     - SIGNOFF PASS at both levels
     - tile +31.7, top +58.0
     - 0
     - tile +10.5, top +13.1
     - 0
     - 0
     - 110,141
     - 31,570
     - Closure at cause; Register files of the routed tile; signoff_smu_tile.txt, signoff_smu_top.txt
   * - release runs and DRC draws
     - 4f28bac
     - both
     - signoff run --release: SIGNOFF PASS at both levels; DRC draws saw 74 of 88 and 564 of 1,125 windows
     - -
     - -
     - -
     - 0
     - 0
     - 110,141
     - -
     - Release runs; release_smu_tile.txt, release_smu_top.txt
   * - make signoff from a clean checkout, release 1.1
     - 8f8509b
     - both
     - SIGNOFF OPEN at both levels (power goals); tile 9.28 mW, top 132.26 mW
     - tile +28.4, top +53.2
     - 0
     - tile +11.7, top +13.3
     - 0
     - 0
     - 110,141
     - 31,000
     - Power on the workload; signoff_smu_tile.txt, signoff_smu_top.txt
   * - release runs and DRC draws, release 1.1
     - 8f8509b
     - both
     - signoff run --release: SIGNOFF FAIL at both levels on the open goals; DRC draws saw 78 of 88 and 800 of 1,125 windows
     - -
     - -
     - -
     - 0
     - 0
     - 110,141
     - -
     - Power on the workload; release_smu_tile.txt, release_smu_top.txt
   * - trial tile, radix-4 lanes, core from the netlist
     - 07af4b7 and trial RTL
     - tile
     - GDS and sign-off power only: 8.880 mW on a 103.41 x 69.66 um die
     - +27.4
     - 0
     - +32.6 (SS)
     - 0
     - -
     - 7,204
     - -
     - Power on the workload, section Second round
   * - trial tile, with the weight file by group and held accumulator inputs
     - 07af4b7 and trial RTL
     - tile
     - GDS and sign-off power only: 8.841 mW, accumulator 2.67 mW (dropped)
     - +28.6
     - 0
     - +30.4 (SS)
     - 0
     - -
     - 7,708
     - -
     - Power on the workload, section Second round
   * - trial tile, without the held accumulator inputs
     - 07af4b7 and trial RTL
     - tile
     - GDS and sign-off power only: 8.614 mW
     - +35.1
     - 0
     - +31.8 (SS)
     - 0
     - -
     - 7,708
     - -
     - Power on the workload, section Second round
   * - trial tile, with the row number
     - 07af4b7 and trial RTL
     - tile
     - GDS and sign-off power only: 8.494 mW, the layout of 82ceb6e
     - +32.4
     - 0
     - +18.0 (SS), +2.5 (FF)
     - 0
     - -
     - 7,708
     - -
     - Power on the workload, section Second round
   * - make signoff from a clean checkout
     - 82ceb6e
     - both
     - tile sign-off stopped on a full disk; the run was stopped
     - -
     - -
     - -
     - 0
     - -
     - 110,141
     - 25,127 and 31,737
     - Power on the workload, section What failed on the way
   * - make signoff from a clean checkout, release 1.1
     - 82ceb6e, then ee6fb8e
     - both
     - tile SIGNOFF FAIL only on the pending row of a met goal at 82ceb6e; at ee6fb8e SIGNOFF PASS at both levels, tile 8.494 mW, top 125.9 mW
     - tile +39.1, top +57.8
     - 0
     - tile +2.1, top +13.0
     - 0
     - 0
     - 110,141
     - 25,127 and 31,737
     - Power on the workload; signoff_smu_tile.txt, signoff_smu_top.txt
   * - release runs and DRC draws, release 1.1
     - ee6fb8e
     - both
     - signoff run --release: SIGNOFF PASS at both levels; DRC draws saw 85 of 88 and 499 of 1,125 windows
     - -
     - -
     - -
     - 0
     - 0
     - 110,141
     - -
     - Power on the workload; release_smu_tile.txt, release_smu_top.txt
   * - make signoff from a clean checkout on a new machine, release 1.1
     - a146184
     - both
     - SIGNOFF PASS at both levels, every recorded figure as at ee6fb8e; own checks passed; 233 minutes beside DRC draws
     - tile +39.1, top +57.8
     - 0
     - tile +2.1, top +13.0
     - 0
     - 0
     - 110,141
     - 25,127 and 31,737
     - Power on the workload, section Rebuilt on a new machine
   * - DRC draws on the rebuilt layout, release 1.1
     - a146184 layout, draws from a1385c6
     - both
     - signoff run --only drc --seed 1 to 8 on the tile and 1 to 10 on the top: 85 of 88 and 808 of 1,125 windows
     - -
     - -
     - -
     - 0
     - 0
     - 110,141
     - -
     - Power on the workload, section Rebuilt on a new machine
   * - further DRC draws on the rebuilt layout, release 1.1
     - a146184 layout, draws from 1f264ef
     - top
     - signoff run --only drc --seed 11 to 22 on the top: with the earlier runs, 1,029 of 1,125 windows
     - -
     - -
     - -
     - 0
     - 0
     - 110,141
     - -
     - Power on the workload, section Rebuilt on a new machine
   * - further DRC draws on the rebuilt layout, release 1.1
     - a146184 layout, draws from d128c4f
     - both
     - signoff run --only drc --seed 9 and 10 on the tile and 23 to 34 on the top: with the earlier runs, 88 of 88 and 1,094 of 1,125 windows
     - -
     - -
     - -
     - 0
     - 0
     - 110,141
     - -
     - Power on the workload, section Rebuilt on a new machine
   * - first make signoff after the command queue mend
     - 206ba27 before it was amended (the row in tb/pending), the mend uncommitted
     - both
     - layout built; both sign-off runs stopped: two lists of open items, tb/pending and signoff/pending
     - -
     - -
     - -
     - 0
     - -
     - 110,141
     - 25,127 and 31,810
     - Command queue
   * - command queue mend, the top laid out again
     - 49027c5 (layout from the sources of aeeca63)
     - both
     - SIGNOFF PASS at both levels; own checks passed; the tile's layout is release 1.1's
     - tile +39.1, top +66.6
     - 0
     - tile +2.1, top +12.7
     - 0 (746 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 110,141
     - 25,127 and 31,810
     - Command queue; signoff_smu_tile.txt, signoff_smu_top.txt
   * - DRC draws on the top laid out again
     - 49027c5 layout, draws from 6e28407 on
     - top
     - signoff run --only drc --seed 1 to 12: with the whole run, 876 of 1,125 windows
     - -
     - -
     - -
     - 0
     - 0
     - 110,141
     - -
     - Command queue, section DRC windows
