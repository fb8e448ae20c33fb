Run r4: release check of 1.1 at one commit from an empty build folder
=====================================================================

A fresh clone of commit e2406a9 (653a55c plus a change to ``doc/integration.rst`` only) beside the lock,
with its ``build`` a link to a new, empty folder, ran ``make signoff`` once, from 09:51 to 12:32 on
22 December. Nothing in the clone changed during the run (``git status`` clean afterwards, and
``runs/signoff.csv`` unchanged). CI (``.ci/run`` in another clone of e2406a9, empty HOME) shared the
machine during the first 12 minutes and passed in 12 min 25 s.

An earlier start of this check, at 653a55c on another machine, was ended by a machine restart during the
ECO's merge stage; its frozen databases were md5-equal to run r2's and its ECO wires equal to runs e5 and
e5b. Nothing of it is used here.

Stage times
-----------

From the flow's logs (elapsed time) and the logs' write times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 2.2
   * - floorplan, macros, taps, power grid
     - 1.1
   * - placement (skip-IO, pins, global, resize, detailed)
     - 5.6
   * - clock tree, then shift-mode hold repair
     - 3.4, then about 3
   * - global route with repair
     - 6.4
   * - detailed route (32.2 GB peak)
     - 74.4
   * - fill, flavour-swap stages, finishing report and GDS
     - about 4
   * - frozen design in all, empty folder to 6_final
     - about 101
   * - ECO synthesis of the patched copy
     - 2
   * - ECO placement of new cells, functional-hold session
     - 1, 3
   * - ECO routing on the cut-down copy
     - 19
   * - frozen-layout rule check over the change's box
     - 3
   * - merge into the full layout and rule check (round 1, no marker)
     - 3
   * - flavour swaps and apply
     - 3
   * - ECO finishing report and GDS
     - 4
   * - ECO sign-off, own scripts and views (frozen sign-off ran beside the ECO stages)
     - 22
   * - whole check
     - 161

Results
-------

- Frozen design (``signoff/ellsworth_plt.toml``): SIGNOFF PASS, 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults.
- ECO (``signoff/ellsworth_plt_eco.toml``): SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt,
  levels, faults. Figures: CU interval 1,674 cycles, setup slack +15.236 ps, hold slack +7.092 ps,
  52.511 mW, wire 488,800 um, 70,313 cells after synthesis.
- Goals: cells added 133, removed 15, moved 0; nets rerouted 477 (ceiling 758, cells ceiling 166).
- ECO router markers by pass: 800, 43, 34, 2, 2, 0, the same as runs e5 and e5b. The frozen layout read
  0 counted markers over the change's box; the merge's rule check read 0 counted and 418 left out at
  tile edges; no second round was needed.
- Own scripts on the ECO database: check_floorplan (8 passed), scan shift simulation (16 chains of 1,001
  and 1,002 flops, PASS), four_state, flat_timing and check_targets passed, and ``make views-only`` wrote
  and loaded every view (finished 12:32).

The setup and hold figures equal run e4's, so the per-mode and per-corner slack before and after the ECO
is e4's table in ``e4.rst``; this run's report was read for its worst figures only.
