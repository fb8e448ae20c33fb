Run r2: the frozen design rebuilt from the tree
================================================

With release 1.1 made as an ECO in the form the specification sets, the tree holds the frozen design again
(release 1.0.1's RTL, bench, model and cases), and ``make final`` builds it from the tree with no
``git archive``. A fresh clone at commit 17af236, beside the lock, ran ``make final`` into an empty build
folder. The working checkout, whose build folder linked the clone's results, then signed the result off with
``signoff/ellsworth_plt.toml`` at commit 702721c, whose flow files, RTL and sign-off configuration are
those of 17af236.

The rebuild is the first half of the 1.1 release check. Committed files changed after it (the ECO scripts,
the Makefile's ECO section, the ECO configuration and the documents), but none of the frozen stages'
inputs, so the stages kept their keys.

Stages
------

``make final`` took 1 h 44 min on 15 cores. CI (.ci/run in another clone, 14 minutes) and a small block's
test runs shared the machine with it for part of that time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 1.6
   * - floorplan, macros, taps, power grid
     - 0.9
   * - placement (skip-IO, pins, global, resize, detailed)
     - 4.8
   * - clock tree and shift-mode hold repair
     - 3.9
   * - global route with repair
     - 5.9
   * - detailed route
     - 79.3
   * - fill, the two ECO stages and their swaps
     - 3.6
   * - finishing and GDS
     - 3.8

Detailed routing
----------------

::

   iteration  markers
   0           21,755
   1            2,406
   2            1,472
   3               55
   4 to 6           4, 4, 0

   Total wire length = 487220 um.
   Elapsed time: 1:19:16, peak memory 31.4 GB

The markers by iteration and the wire length equal run r1's, so the pins from ``flow/pins.txt`` give the
same layout as release 1.0's own pin placement. r1 took 3 h 19 min for the same routing while other runs
shared the machine.

Sign-off
--------

``signoff run signoff/ellsworth_plt.toml -j 4``, beside the ECO's stages: **SIGNOFF PASS**, 29 passed
(frozen, antenna, rebuilt, levels and faults not applicable). Every recorded figure equals r1's, so
``record`` passed with runs/signoff.csv unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - setup, func SS
     - +18.194 ps
     - +18.194 ps
   * - hold, worst of both modes and corners
     - +6.777 ps
     - +6.777 ps
   * - wire length
     - 487,220 um
     - 487,220 um
   * - standard-cell area
     - 12,535 um2
     - 12,535 um2
   * - power, workload at TT
     - 52.503 mW
     - 52.503 mW
   * - port skew on ``clk``, SS
     - 42.8 ps
     - 42.8 ps
   * - IR drop VDD, VSS
     - 1.45%, 1.21%
     - 1.45%, 1.21%
   * - signal nets
     - 75,845
     - 75,845

The own scripts and views were not run on this database. They run on the ECO's, which is the one
delivered.
