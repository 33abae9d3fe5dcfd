Interface probes: the edges behind the interface specification
===============================================================

Some timing statements in the interface specification rest on directed runs of
the top's RTL rather than on the testbench. The two probes in
``tests/cases/interface`` make those runs, and ``make interface-probes`` runs
them in the simulator. They print edge numbers and judge nothing but that they
ran to their last line and, in the reset probe, that the compute-reset flag was
seen before each APB reset. The figures below are from ``make interface-probes``
at 8542ec7; the RTL there is that of aeeca63.

Busy period, CYCLES and two error bits
--------------------------------------

``smu_probe_status`` sends one one-step wave without the load bit. Its command
has reserved bit 32 set, and its 15th activation beat carries an early
``act_tlast``. Edges are ``clk`` edges counted from the start of the run.

- The command was taken at edge 88 and the last result beat at edge 209, so
  STATUS.busy was 1 from edge 88 to edge 210. CYCLES went from 0 to 122, which
  is 210 - 88. The counter adds busy as it stood before each edge, so a busy
  period from edge e1 to edge e2 adds e2 - e1, not e2 - e1 + 1. The register
  map says so.
- CMD_RSVD was set at edge 90, the second edge after the one that took the
  command. The beat with the early ``act_tlast`` was taken at edge 105, and
  ACT_TLAST was set at edge 107. The paragraph under the ERROR bits says so.

A write of a ``clk``-domain register after an APB reset
-------------------------------------------------------

``smu_probe_apb_reset`` holds ``rst_n`` low and waits until a STATUS read ends
at once with ``pslverr`` = 1. It then holds ``presetn`` low for 2 or 3 ``pclk``
cycles and makes one access to STATUS after 0 to 6 idle cycles, with ``rst_n``
still low. Edge k is the k-th rising ``pclk`` edge after ``presetn`` rises. The
APB logic leaves reset at edge 3, and the flag shows again from edge 5. Both
lengths of ``presetn`` gave the same edges:

.. list-table::
   :header-rows: 1

   * - Access
     - Setup phase ends at edge
     - Completes at edge
     - ``pslverr``
   * - read
     - 1 to 4
     - 6
     - 1 (``prdata`` = 0)
   * - read
     - 5, 6, 7
     - 6, 7, 8
     - 1 (``prdata`` = 0)
   * - write
     - 1 to 3
     - 4
     - 0
   * - write
     - 4
     - 5
     - 0
   * - write
     - 5, 6, 7
     - 6, 7, 8
     - 1

A read waits for the handshake and so sees the flag when it shows again. A
write of these read-only registers ends from the idle state without the
handshake, with ``pslverr`` from the synchronized flag, which the APB reset has
cleared. The section APB reset alone states both.

What the probes do not cover
----------------------------

- WGT_TLAST's edge, which the specification gives as for ACT_TLAST.
- ``pready`` falling as soon as ``presetn`` falls.
- The window of four ``clk`` edges in which a CTRL write reaches the counters
  and ERROR.

These three stand as the interface specification states them and were not
simulated.

What failed
-----------

``make interface-probes`` was run once on a copy of the reset probe that left
``rst_n`` high. The probe's own error fired, the simulator exited with status 1
and the target failed. The copy was not kept.
