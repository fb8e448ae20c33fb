Run p1: first pass of the full design through the flow
======================================================

RTL at commit fede0ef, flow at a338b42, ``make route NUM_CORES=8``. This is the first run of the whole flow
from the committed scripts. It decided the outline and showed that the trial netlist closes timing at
placement without RTL changes.

Synthesis
---------

Yosys with read_slang maps at the slow corner with LVT first and RVT and SLVT allowed, with ABC mapping for
delay and no adder map. It inserts ``ICGx1`` clock gates on every enable group of four flops or more.

::

   Chip area for module '\ellsworth_plt': 15393.963480
       16006  4667.35   DFFHQNx1_ASAP7_75t_L
         397  104.189   ICGx1_ASAP7_75t_R

The netlist has 70,734 standard cells and the ten macros. The plan estimated about 50,000 cells. The
first synthesis of the full RTL (trial run t1) gave 68,762, and the difference since comes from the
repipelined clustering and histogram units. The planned size in the specification is therefore about
71,000 cells, of which the histogram takes about 26,000 and the clustering unit about 26,600. SLVT cells
are 13.1% of the total.

Floorplan
---------

``flow/die.tcl`` sizes the core from the synthesized area at 46% and a 1.3:1 aspect ratio.

::

   Die 0 0 214.380 164.700, core 2.000 2.000 212.380 162.700
   [INFO IFP-0102] Core area:                        33724.065 um^2
   [INFO IFP-0103] Total instances area:             15528.681 um^2

That is 46.05% at the start. After the scan swap and taps, global placement reads 47.2%.

Placement
---------

Timing-driven global placement at a target density of 0.62, then repair at both corners. With ideal
clocks the slow corner has 102.8 ps of setup slack on ``clk`` and no negative path. The worst register
path is inside a histogram bank, from the probe result to the cache hit register, 813 ps of logic in 13
levels (124 ps of slack). Hold before the tree is -11.2 ps on ``clk`` and -76.6 ps on ``pclk``, where the
register-bus inputs meet the 100 ps hold uncertainty with a minimum input delay of 0.

Clock tree and repair
---------------------

The tree is built with BUFx4 to BUFx12 and the SDC is sourced again on the built tree, so the port budgets
count from the mean clock arrival. Repair then works at both corners with the platform's delay cells
(HB) freed.

::

   tns max 0.0
   worst slack max 3.2
   worst slack min 9.0

Hold repair added 5,186 cells (+4.7% of area). The delay cells cover most of it, because the scan links
between neighbouring flops have almost no data delay.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitched the 16,006 scan flops into 16 chains after global placement.
``scripts/scan_shift_sim.py`` shifted patterns through every chain of the netlist written from the
clock-tree database (``4_cts.odb``):

::

   16006 flops, 16006 of them scan flops, responses read within 2010 cycles
   chain  0  length  1001  inverting yes  PASS
   ...
   chain  6  length  1000  inverting no   PASS
   ...
   lengths 1000 to 1001: PASS
   scan shift: PASS

Chains 0 to 5 hold 1,001 flops and invert, chains 6 to 15 hold 1,000 and do not. ``scripts/flat_timing.py``
on the same netlist found one level with 86,829 kit cells and the ten macros. ``scripts/four_state_sim.py``
on the frozen RTL passed: every control output is known from the third cycle after reset, while
``ec_data`` stays unknown until the first record, since it is a data output that nothing resets.

Global route
------------

No overflow on any layer. Repair after global routing left 25 setup endpoints with -74 ps in all and a
worst of -4.2 ps, at the scan-enable pin of a register-bus synchronizer. The flow times the ``scan_en``
fan-out because it leaves scan enable free so that the scan links get hold repair. Sign-off holds
``scan_en`` at 0 in ``func``, and the shift mode has a 10 ns period. The other 24 endpoints were not
listed by the repair report and were not looked at.

::

   M2              727405        257316           35.37%             0 /  0 /  0
   M3             1013456        317032           31.28%             0 /  0 /  0
   Total          4459689        848845           19.03%             0 /  0 /  0

Detailed route
--------------

The first detailed-routing iteration ended with 27,740 markers, mostly end-of-line keep-out, shorts and
spacing on M2 and M3 around the dense standard-cell pin fields, at a peak of 27.7 GB on eight threads.

::

   Viol/Layer          M1     M2     V2     M3     V3     M4 ...
   Short                0   2843    116    647     26    311
   eolKeepOut           0   6759      0    944      0    541
   [INFO DRT-0199]   Number of violations = 27740.
   ...
   [INFO DRT-0199]   Number of violations = 3413.
   [INFO DRT-0199]   Number of violations = 2631.

The second iteration took the markers from 27,740 to 3,413 and the third to 2,631, at 34, 45 and 32
minutes an iteration, so the router converges slowly. The run was stopped in its fourth iteration and
reached no routed database.
Global routing left M4 to M7 at 20% of their capacity or less while M2 and M3 ran at 31 to 35%, and about
13,000 of the 81,500 cells after the tree are hold cells (8,119 delay cells and most of the 5,855
buffers), most of them on the scan links. The next run should push signal wires up with global-route
adjustments on M2 and M3 and route with more threads. Stitching the chains within clock-tree clusters
would shorten the skew that the scan links have to absorb and so cut the hold cells.
