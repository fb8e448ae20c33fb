Runs
====

One row per flow run that reached a stage worth recording. Slack is in ps at the slow corner (setup) and
the fast corner (hold), from the flow's own reports unless the row says sign-off. Area is standard-cell
area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area um2
     - Record
   * - t1
     - after 810b192
     - placement
     - +79.8
     - 0
     - -80.6 (before the tree)
     - 0
     -
     - 9,946 after synthesis
     - `t1.rst <t1.rst>`_, first synthesis 68,762 cells
   * - p1
     - fede0ef, a338b42
     - detailed route, stopped at 2,631 markers
     - -4.2 (global route)
     - -74
     - +10.0
     - 0
     - 2,631 (router)
     - 10,341 after synthesis
     - `p1.rst <p1.rst>`_
   * - p2
     - fede0ef, bc535ca
     - GDS and sign-off (SIGNOFF FAIL: slack, clocks, electrical, record)
     - +33.9 (sign-off, SS)
     - 0
     - -552 (sign-off, shift, SS); -3.7 (func, SS)
     - 0
     - 0 (router and sign-off deck)
     - 13,030 (sign-off, after routing)
     - `p2.rst <p2.rst>`_
   * - e1
     - p2's database, script not committed
     - ECO detailed route, stopped in its first iteration
     - +33.9 (before the edits)
     - 0
     - +5.0 (func, estimated, before routing)
     - -
     - 858,003 at 30% of the first iteration
     - -
     - `e1.rst <e1.rst>`_
   * - p3
     - fede0ef, c7ed99b
     - GDS and sign-off (SIGNOFF FAIL: slack, clocks, and stale pending rows)
     - +32.1 (sign-off, SS)
     - 0
     - -205 (sign-off, shift, SS); -7.4 (func, FF)
     - 0
     - 0 (router and sign-off deck)
     - 13,062 (sign-off, after routing)
     - `p3.rst <p3.rst>`_
   * - c1
     - p3's databases
     - timing study of shift hold, no layout change
     - -
     - -
     - -205.2 (shift, SS, routed); +9.5 in the flow's shift session
     - -
     - -
     - -
     - `c1.rst <c1.rst>`_
   * - p4
     - fede0ef, 23ab429
     - GDS, ECO and sign-off (SIGNOFF PASS)
     - +18.2 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF, func and shift)
     - 0
     - 0 (router and sign-off deck)
     - 12,535 (sign-off, after routing)
     - `p4.rst <p4.rst>`_
   * - e2
     - p4's routed database, stages at 250fe88
     - routing ECO, stopped in its first pass
     - +6.9 (func, before routing)
     - 0
     - +6.5 (shift, before routing)
     - -
     - 876,988 at 30% of the first pass
     - -
     - `e2.rst <e2.rst>`_

   * - r1
     - 078034d (rebuild of 6ac3841), f3d88d1 (sign-off)
     - release 1.0's layout rebuilt from an empty build folder, GDS and sign-off (SIGNOFF PASS)
     - +18.2 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF, func and shift)
     - 0
     - 0 (router and sign-off deck)
     - 12,535 (sign-off, after routing)
     - `r1.rst <r1.rst>`_
   * - e3
     - r1's final database, ECO at b2d8229
     - STATUS palette-size ECO, ended in the first pass of detailed routing
     - -
     - -
     - +1.0 (shift, new scan links, placement estimate)
     - 0 (171 nets)
     - 1,129 at 50% of the first pass
     - -
     - `e3.rst <e3.rst>`_
   * - r2
     - 17af236 (frozen design from the tree), sign-off at 702721c
     - GDS and sign-off: SIGNOFF PASS, figures equal to r1's
     - +18.2 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - 0 (router and sign-off deck)
     - 12,535 (sign-off, after routing)
     - `r2.rst <r2.rst>`_
   * - e4
     - r2's final database, ECO at 759e138, sign-off at 7cd7653
     - STATUS palette-size ECO, GDS and sign-off with its own configuration: SIGNOFF PASS
     - +15.2 (sign-off, SS)
     - 0
     - +7.1 (sign-off, FF)
     - 0 (497 nets)
     - 0 on the cut-down copy; sign-off deck 0
     - 12,547 (sign-off, after routing)
     - `e4.rst <e4.rst>`_, first attempt failed sign-off on four checks
   * - r3
     - r2's build folder, ``make signoff`` at 8c4d632
     - release check of 1.1: frozen design SIGNOFF PASS, ECO SIGNOFF FAIL (routing)
     - passed (ECO sign-off)
     - 0
     - passed
     - 0 (497 nets)
     - 1 sign-off routing marker (corner spacing, M2)
     - -
     - `r3.rst <r3.rst>`_
   * - e5, e5b
     - 882eb42
     - ECO through the cut-down router (e5b a second run from the same base)
     - -
     - -
     - -
     - -
     - 800, 43, 34, 2, 2, 0 router markers in both; equal wires
     - -
     - `e5.rst <e5.rst>`_, cause of r3's different layout

   * - r4
     - e2406a9
     - release check of 1.1 from an empty build folder: frozen design SIGNOFF PASS, ECO SIGNOFF PASS
     - +15.2 (sign-off, SS)
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - 0 (router and sign-off deck)
     - 12,547 (sign-off)
     - `r4.rst <r4.rst>`_
   * - b1
     - 51e6fc1
     - release 1.1's function built from the tree, from an empty build folder: SIGNOFF FAIL on ``record``
       alone (wire length 3.1% from the ECO's figure), 52.44 mW
     - +10.2 (sign-off, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0 (router and sign-off deck)
     - 12,481 (sign-off)
     - `b1.rst <b1.rst>`_, where the power goes and the plan for 1.2
   * - a1
     - 1cf0ec0, a2864e0
     - detailed route, stopped in its third pass: die grown to 216.00 x 166.32 um with the pins inside it
     - +1.6 (tree stage, estimate)
     - 0
     - +9.8 (tree stage, estimate)
     - 0
     - 1,801 (router, second pass)
     - 74,193 cells after synthesis
     - `a1.rst <a1.rst>`_, 29.50 mW at the tree stage against b1's 34.58
   * - a2
     - 72c9f4c
     - GDS and sign-off with ``--record``: SIGNOFF FAIL on ``electrical`` alone (10 pins at 0.3275 ns
       of slew at SS), goals met at 46.46 mW
     - +11.8 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF, shift)
     - 0
     - 0 (router and sign-off deck)
     - 12,400 (sign-off)
     - `a2.rst <a2.rst>`_, own logic 21.16 mW against b1's 27.14
   * - g1
     - d38f8ba
     - detailed route, stopped at 70% of its first repair iteration (12,240 markers; 23,918 after the first pass)
     - +0.3 (global route, after repair)
     - 0
     - +10.0 (clock tree, estimate)
     - 0
     - 23,918 (router, first pass)
     - 80,813 cells after synthesis
     - `g1.rst <g1.rst>`_, color table and mended port rules
   * - g2
     - 13a85a7 (g1's stages to global route)
     - GDS and sign-off (SIGNOFF FAIL on ``goals`` only: the release 1.2 power goals, now pending)
     - +19.9 (sign-off, SS)
     - 0
     - +3.0 (sign-off, shift, FF)
     - 0
     - 0 (router and sign-off deck)
     - 15,515 (sign-off, after routing)
     - `g2.rst <g2.rst>`_, head routed in 3 h 57 min

Releases
--------

Each release is named by its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Sign-off
   * - 1.0
     - 6ac3841
     - run p4 (flow at 23ab429)
     - SIGNOFF PASS in run p4
   * - 1.0.1
     - f3d88d1
     - release 1.0's, rebuilt from commit 6ac3841 by ``make start`` (run r1)
     - SIGNOFF PASS in run r1, with the corrected hand-off views
   * - 1.1
     - e2406a9
     - the frozen design rebuilt from the tree and the STATUS palette-size ECO on it, both from an empty
       build folder by ``make signoff`` (run r4)
     - SIGNOFF PASS for the frozen design and for the ECO in run r4

Release 1.1 is the last signed-off release. From commit 51e6fc1 on, the tree builds release 1.1's function
as one design from ``rtl/``, with no ECO. Run b1 built it and passed every check but ``record``. Run g1
built head with the color table and the mended port rules and was stopped in detailed routing, and run g2
routed g1's global-route database to 0 markers and passed every sign-off check but the two release 1.2
power goals, which stand in ``signoff/pending``.

The layout picture in ``runs/layout.png`` is run g2's final database, with the power grid hidden. The
histogram banks are the two inner columns of stacked macros, the CU-buffer pair the two tall macros at
the west, the index-map pair the column at the east, and the predictor pair sits at the north edge. The
color table's flops fill the strip along the south edge, east of the keep-out at the southwest corner.
