Runs t1: flow bring-up on a stand-in and on the trial netlist
=============================================================

These runs took the flow scripts from a stand-in design (the same ports and ten macros with about 10,000
cells of logic, never committed) to the full RTL as it stood after commit 810b192, through placement, the
clock tree and global routing, on four threads. They decided the settings that run p1 then used. The
figures below are from those runs and were not rerun since.

First synthesis
---------------

The first synthesis of the full RTL gave 68,762 standard cells and 14,994 um2 with the macros' Liberty
area, against about 50,000 cells in the plan. The count was taken as the planned size, with no change to
``LANES``, which stays at 32 because only 32 lanes meet the interval.

Clock gates
-----------

Yosys's ``clockgate`` pass inferred only 2 gates on the stand-in, because almost every register group
with an enable also has a synchronous reset, which Yosys keeps as a separate mux ahead of the enable.
``flow/enable_map.v`` folds the reset into the enable before the pass. The stand-in then got 35 gates, and
the full design 397.

Unconstrained endpoints
-----------------------

The first global placement of the full design stopped on the flow's own check:

::

   [ERROR FLW-0901] 16401 unconstrained endpoints

The scan-enable pins of the freshly swapped flops had no arrival while ``scan_en`` was held by case
analysis. The flow SDC now leaves ``scan_en`` free with a ten-cycle multicycle path, so that the scan
links get hold repair in the flow, and sign-off holds it at 0 in ``func`` (``SIGNOFF_MODE``).

SRAM clock pins
---------------

Disconnecting the SRAM clock pins during the tree build, as the closing notes suggest for ungated
macros, left the wrappers' clock gates with nothing to drive on the stand-in. The SRAMs were then clocked
about 330 ps late, with -274 ps of hold and 2,991 hold cells. With the pins left connected behind their
gates, the SRAMs land within about 30 ps of the flops, and the flow keeps them connected.

Hold repair
-----------

After the tree, hold repair with buffers alone took 12,700 cells and still left 70 ps on the scan links
between neighbouring flops. With the platform's delay cells (HB) freed for that repair, 8,000 cells met
hold. ``flow/clock_repair.tcl`` frees them.

Placement figures
-----------------

At placement the trial netlist had +79.8 ps of setup slack at the slow corner with ideal clocks and no
negative path. The worst paths ran from ``cost_ready`` to the cost register and from the cost register to
``cost_data`` (+85 ps). Hold before the tree was -10.4 ps on ``clk`` and -80.6 ps on ``pclk``. After the
tree the repair left -12.8 ps of setup (``cost_ready`` to a clock-gate enable) and +5.7 ps of hold, and
repair after global routing brought setup to +2.0 ps. ORFS's own vectorless grid analysis at the typical
corner (144 mW) read a 2.9% drop on VDD at the east edge of the core, which is over the 2% limit. Sign-off's
analysis with the bump feed points has not run yet.
