Register files of the routed tile
=================================

The requirements ask for the worst slack on each read port of the tile's two
register files and the files' share of the tile's area, from the routed tile.
``make regfile-report`` (``scripts/regfile_report.tcl``) gives them on the
routed tile with its extracted parasitics, and ``make signoff`` runs it after
the tile's sign-off, whose power it reads. The figures below are from
``make signoff`` at 4f28bac.

Slack by read port
------------------

The report times the paths that start at a file's storage flops and pass any
cell of the port's instance: setup at SS and hold at FF. The flow's final
report (``final.figures.txt``) also gives the worst setup slack of any path
through each port, wherever it starts. That one includes the select paths from
the issue and lane registers into the port's multiplexer.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup from storage (ps)
     - Hold from storage (ps)
     - Setup, any path through the port (ps)
   * - weight file, read 0
     - 95.0
     - 79.5
     - 50.3
   * - weight file, read 1
     - 84.8
     - 87.2
     - 42.4
   * - weight file, read 2
     - 74.3
     - 85.2
     - 36.6
   * - weight file, read 3
     - 73.1
     - 86.9
     - 47.2
   * - weight file, read 4
     - 82.0
     - 84.0
     - 44.1
   * - accumulator file, port 0
     - 155.3
     - 82.6
     - 60.1
   * - accumulator file, port 1
     - 94.6
     - 100.7
     - 54.8
   * - accumulator file, port 2
     - 103.4
     - 88.4
     - 54.6
   * - accumulator file, port 3
     - 86.0
     - 84.4
     - 43.8
   * - accumulator file, port 4
     - 79.3
     - 89.3
     - 36.3

The script found every port by name and failed with exit status 1 on a netlist
with ``u_wrf.g_read[2].u_read`` renamed, on a run whose timing query found no
path and on a power table of another layout.

Area and power
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Cell area (um2)
     - Share of core
     - Share of die
     - Share of the tile's power
   * - Weight file ``u_wrf``
     - 831.5
     - 11.3%
     - 10.8%
     - 6.6%
   * - Accumulator file ``u_acc``
     - 1,314.2
     - 17.9%
     - 17.0%
     - 24.4%

The core is 7,325.9 um2 and the die 7,707.9 um2. Cells that timing repair
added without an instance path count with a file when all their named
neighbours belong to it. The power shares are of the tile's 9.43 mW in its
sign-off run, at TT with the testbench's activity. A second run of the report
on the same files gave the same figures.

Worst ports and what to try next
--------------------------------

The worst port over any path is the accumulator file's port 4, at +36.3 ps. Its
path starts at lane 4's row select ``sum_select[3]``, which is spread to the
16-row read multiplexer through three buffers (154 ps at SS), then runs through
the multiplexer, the 32-bit add and the write steering into
``u_acc.g_row[0].row_q[63]``. The row registers are clocked 26 ps before the
select register. Next we would copy the row select into the accumulator band,
one register for each half of the rows, so that the select no longer crosses
the band through three buffers.

From storage, the weight file's read 3 is the worst at +73.1 ps. The path runs
from ``u_wrf.g_bank[1].g_pair[15].pair_q[12]`` in the weight band by the pin
edge (51.2, 68.8 um) through the read multiplexer (53.5, 60.2 um), whose last
gate drives 14.6 fF to lane 3, into lane 3's multiplier and adder at
(91.4, 25.9 um). The storage flop is an SDFHx1 that takes 102.5 ps to QN at SS
with a 103 ps edge, and the pair's gated clock reaches it 32 ps after the lane
register. Next we would size up the storage flops whose pairs feed the far
lanes, and put a buffer after the multiplexer's last gate for the run to the
lane.
