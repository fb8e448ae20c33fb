Run r1: release 1.0.1, rebuilt from an empty build folder
=========================================================

Release 1.0's layout was rebuilt from its own commit (6ac3841) in a fresh clone, with the build folder
empty, and signed off with the hand-off corrections of release 1.0.1. The clone was made at commit 078034d,
whose ``make start`` extracts commit 6ac3841 with ``git archive`` and runs that commit's ``make final``
into ``build/start``. It was then moved to commit f3d88d1 and ran ``make signoff``, which found every stage
of the start unchanged and went on to the sign-off run, the own scripts and the views.

Stages
------

``make start`` took 4 h 16 min on 15 cores, with other work on the machine beside it for part of the
time. Detailed routing took 3 h 19 min of it on 12 threads, with a 31.7 GB peak.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 4.2
   * - floorplan, macros, taps, power grid
     - 1.9
   * - placement (skip-IO, pins, global, resize, detailed)
     - 13.0
   * - clock tree
     - 7.0
   * - shift-mode hold repair
     - 2.5
   * - global route with repair
     - 15.7
   * - detailed route
     - 199.0
   * - fill, the two ECO stages and their swaps
     - 5.5
   * - finishing and GDS
     - 6.7

Detailed routing
----------------

::

   iteration  markers  minutes
   0           21,755    50.5
   1            2,406    70.4
   2            1,472    38.6
   3               55    21.7
   4 to 6           4, 4, 0

   [INFO DRT-0267] cpu time = 34:06:59, elapsed time = 03:08:53, memory = 26937.32 (MB), peak = 30922.95 (MB)
   Total wire length = 487220 um.

These are the figures that the table of run p4 now gives. The flow's ECO stages made the same nine swaps
as in p4 (two cells faster for setup and seven slower for hold in func, none in shift).

Sign-off
--------

``signoff run`` at commit f3d88d1, with the lock beside the clone:

::

   PASS  slack        36 of 36 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 619 s
   PASS  power        4 of 4 items passed, 1038 s
   PASS  routing      5 of 5 items passed, 1801 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ellsworth_plt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run p4's: setup +18.194 ps at SS (func), hold +6.777 ps at FF in both modes, port
skew 42.8 ps at SS on ``clk``, clock slew 57.4 ps at TT, IR drop 1.45% on VDD and 1.21% on VSS, 52.503 mW,
487,220 um of wire, 76,428 placed cells and 0 DRC violations. The record check compared them with
``runs/signoff.csv``, which is therefore unchanged.

The own scripts passed on the rebuilt database: the floorplan check (8 passed), the scan shift simulation
(16 chains of 1,000 and 1,001 flops), the four-state simulation, flat timing (one level, 76,428 kit cells
and 10 macros) and ``scripts/check_targets.py``. That script read utilization as 52.5% with the definition
of commit f3d88d1, which left tap and tie cells out. From commit 1c4f008 the definition is sign-off's, and
both own checks read 53.0% on this database, as sign-off does.

The views were written from the rebuilt database and each read back:

::

   Abstract: 214.38 x 164.7 um, 327 signal pins, keep-out open on M1 M2 M3 M4 M5 M6 M7, outline obstructed around it
   ellsworth_plt.v: 76438 instances and 327 ports, the database 76438 and 327
   ellsworth_plt_SS.lib: 327 pins, 173 setup, 171 hold and 149 clock-to-output arcs
   ellsworth_plt_func.sdc: 22 interface lines equal the port summary from constraints/func.sdc
   ellsworth_plt_shift.sdc: 22 interface lines equal the port summary from constraints/shift.sdc

``make signoff`` ended with exit 0 after 57 minutes: the sign-off run, the own scripts and the views. The pin file written
again from the rebuilt database equals ``flow/pins.txt``, and ``doc/pins.csv`` was written from this
abstract.

Not run
-------

The release check of 1.1 (the ECO of run e3 and its sign-off from an empty build folder) was not run.
