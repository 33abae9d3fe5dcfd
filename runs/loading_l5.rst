Weight-loading waves at five lanes
==================================

With L = 5 set, the testbench run ``loading`` failed at commit b0130fd::

   loading waves: 16 steps every 540.0 cycles, 8 steps every 280.5 cycles, 32.44 cycles a step
   BENCH FAIL: loading seed 1 cycle 3677: loading dense step takes 32.44 cycles, over 32.32

At L = 4 the same run gave 579.0, 323.0 and 32.00 cycles.

Diagnosis
---------

Each pair of K rows costs one write cycle (the stream, on the odd beat) and one
read cycle (the loader) of the single-port weight SRAMs, so 32 cycles a step is
the bound for a loading wave at any L. A monitor on the writer and the loader in
a scratch copy of the testbench showed two losses:

- At every wave boundary the loader waits for a weight-file bank until the next
  wave's first step has issued (about 35 cycles), while the stream goes on
  writing. The stream takes every other SRAM cycle, so the loader never made up
  the read slots lost in the wait. It fell about 17 pairs further behind with
  each wave.
- Once far enough behind, the writer of the next set met the overwrite rule
  during a bank wait, and both SRAM ports stood idle (about 31 cycles in each
  8-step wave).

The 16-step and 8-step waves therefore ran in different states, and the test's
figure (P16 - P8) / 8 read the difference as 0.44 cycles a step. At L = 4 the
dense step time equals the stream's 32 cycles, so the loader never fell behind.

Fix
---

When the loader has a free bank and more than two stored pairs waiting, it now
drops ``wgt_tready`` and reads back to back until it has caught up or has no
free bank (commit c9cc170). The hold never acts while the loader cannot move, so
it cannot deadlock, and waves that do not load never raise it. The overwrite
rule and the bank rule of review case S1, with its assertion, are unchanged. The
new path into ``wgt_tready_reg`` is a 9-bit subtraction and a compare, shallower
than the address compare already there.

.. list-table::
   :header-rows: 1

   * - L
     - Before: 16 / 8 steps (cycles), step
     - After: 16 / 8 steps (cycles), step
     - Runs passed after
   * - 3
     - not run
     - 750.0 / 409.0, 42.62
     - 10 of 11
   * - 4
     - 579.0 / 323.0, 32.00
     - 579.0 / 323.0, 32.00
     - 11 of 11
   * - 5
     - 540.0 / 280.5, 32.44
     - 537.0 / 281.0, 32.00
     - 11 of 11
   * - 6
     - not run
     - 531.0 / 275.0, 32.00
     - 11 of 11

Each loading wave still has a fixed gap of about 25 cycles (bank wait, set
change in the writer, restart of the stream), the same at every wave length.

Left open
---------

At L = 3 the run ``short`` fails with and without this change: one-step waves
through the result store come every 137.1 cycles against the 128 expected. At
L = 3 a one-step dense wave's 43 cycles of issue and its 64-cycle drain do not
fit within the store's 128 cycles. We build L = 5, so this stays a listed
weakness of the parameter range, and the specification's rule for one-step
waves holds only from L = 4 up.

We considered addressing the weight sets as a ring in the SRAMs. It gives the
writer more room but does not remove the loader's lag, so it was not built.
