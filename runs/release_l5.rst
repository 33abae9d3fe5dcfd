Release runs
============

After ``make signoff`` from a clean checkout at 4f28bac, ``signoff run
--release`` ran on each level in the same checkout, each with its own
``--out``, and the sign-off's DRC drew four further samples of windows on each
level (``make drc-draws``).

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Run
   * - smu_tile
     - SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna,
       rebuilt, levels, faults
     - ``signoff run signoff/smu_tile.toml --release``
   * - smu_top
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - ``signoff run signoff/smu_top.toml --release``

The release bars compared the figures that ``make signoff`` recorded in
``runs/signoff.csv`` (the check ``record``), and no open item stood.

DRC windows
-----------

The deck runs on a sample of each die's windows a run, 36 of the tile's 88 and
225 of the top's 1,125. ``scripts/drc_windows.py`` counts the distinct windows
that the runs checked together, a window being known by the boxes of what was
clipped into it.

.. list-table::
   :header-rows: 1

   * - Runs
     - smu_tile
     - smu_top
   * - ``make signoff``
     - 36 of 88
     - 225 of 1,125
   * - and four further seeds
     - 74 of 88 (84%)
     - 564 of 1,125 (50%)
   * - and the release run
     - 74 of 88, the release run drew the first run's windows
     - 564 of 1,125, the release run drew the first run's windows

No run found a marker outside the classes that stock blocks break too. Those
classes held 20,376 to 22,145 markers in the tile's runs and 125,663 to 128,888
in the top's, which the sign-off does not judge. The verdict lines of both
release runs are in ``runs/release_smu_tile.txt`` and ``runs/release_smu_top.txt``.
