Run p4: clock tree by query, scan links within a clock branch, ECO on the routed database
=========================================================================================

RTL at commit fede0ef, flow at commit ce5f577 (ECO stages from 250fe88). Synthesis ran again because a
comment in ``constraints/func.sdc`` changed, and gave the same netlist (15,394 um2). Placement ran again
with the new scan stitch. The figures before the clock tree are on placement estimates with the flow's two
corners.

Scan stitch
-----------

Run c1 and the p3 hold reports showed that 7,003 of 16,006 scan inputs sat behind a hold cell. At FF on
the routed p3 database those links had almost no skew, but at the clock-tree stage the flow saw about
40 ps between the branches of different clock gates, and a stitch by location crossed such branches on
most links. ``flow/scan_stitch.tcl`` now groups each column's flops by their first clock gate, cuts a
group where two flops lie more than 20 um apart, and links the pieces nearest end first.

.. list-table::
   :header-rows: 1

   * - Same placement (p3's), clock-tree stage
     - Stitch by location
     - Stitch by clock branch
   * - Links between two clock branches
     - 8,519
     - 969
   * - Hold cells
     - 8,149
     - 2,479
   * - Scan inputs behind a hold cell
     - 6,894
     - 1,195
   * - Scan wire, flop to flop
     - 43,064 um
     - 53,065 um
   * - Setup, hold after the stage
     - +1.5 / +9.0 ps
     - -0.4 / +3.3 ps

Clock-tree stage
----------------

::

   Test clock mux input taken off clk until the tree is built.
   24 spread clock gates got 50 clones.
   Test clock tap on delaynet_85_clk: target 268.6 ps, core mean 476.2, register-bus tree 152.5, mux 55.2, off by 3.3
   10 SRAM clock gates are ICGx4.

Gates whose registers spread over more than 80 um of half-perimeter are cloned by recursive bisection
before the tree; each clone sits at the centre of its group. A trial with a 50 um limit made 229 clones
and left the enable of a clone of the ``cost_ready`` gate at -27.9 ps, so the limit is 80 um. Repair after
the tree ended at setup -0.2 ps and hold +7.4 ps.

Shift-mode hold
---------------

The stage now sees the gated flops in shift (run c1). A first attempt with the flow's 10 ps margin put a
126 ps delay cell on ``ec_ready``, which this session cannot weigh against func setup: timed in func with
sign-off's Liberty copies on placement estimates, setup fell to -48.7 ps at ``u_output.free_entries[2]``.
With a 5 ps margin the stage found 14 endpoints, the worst at -81.7 ps (the first register-bus flops of
two chains and the APB reset synchronizer), and repaired them with 17 cells. Func setup then read -0.2 ps.

Global route
------------

No overflow. M2 43.5%, M3 38.4%, M4 30.2%, M5 12.8%, M6 14.5%, M7 0.7%, 630,494 um of wire for 75,639
nets. Repair after global routing put 35 buffers into 18 nets for slew, resized 18 cells for setup and
added 106 hold cells.

Detailed route
--------------

::

   iteration  markers  minutes
   0           21,755    50.5
   1            2,406    70.4
   2            1,472    38.6
   3               55    21.7
   4 to 6           4, 4, 0

The router took 189 minutes on 12 threads (p3: 108) with a 30.9 GB peak, for 75,845 nets, and left
487,220 um of wire. These are the router's lines in the log of run r1, which rebuilt this layout from the
release commit into an empty build folder and ended with the same wire length and the same sign-off
figures as p4.

An earlier version of this table gave 12,151, 1,682, 1,098, 32, 4, 4 and 0 markers in 85 minutes. No kept
log holds those figures, since p4's logs went with its machine. A route repeats exactly at a fixed thread
count, so they came from another detailed route than the one whose database was signed off; which one is
not known.

ECO
---

The ECO stages time the router's database on extracted wires, one mode per session, with the flow's two
corners. In func they read setup -1.9 ps on 2 endpoints (TNS -3.3 ps) and hold -0.6 ps, the same figures
as a scratch timing of that database with sign-off's Liberty copies. Two delay cells on the setup paths,
one flavour faster (R to L), took setup to +19.5 ps. One input buffer and six flops one flavour slower
(L to R) took hold to +6.6 ps. The worst hold miss was a scan link with no cell between its flops (53 ps
of clock skew), so its launching flop was the cell to slow. Shift read +6.6 ps and needed nothing.

A first version of the stages wrote the database from the session that had extracted it. That database
failed sign-off's routing check (444 corner-spacing markers on M2, 3,925 on M3, 1,647 on M4), its DRC
(24,326 V1 enclosures by M2) and LVS (10 M2 wires missing from the GDS), although only 9 cells had changed.
The router's database streamed through the same finishing stage without the ECO passed LVS (7 of 7) and
DRC (3 of 3 items) in a scratch project. The sessions now write only their list of swaps, and
``flow/eco_apply.tcl`` puts the swaps into a fresh copy of the router's database. Run e2 records the
routing ECO that was tried first.

Sign-off
--------

``signoff run --record`` on the final database gave SIGNOFF PASS (28 passed; frozen, antenna, rebuilt,
levels, faults and record not applicable) with an empty pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - p3
     - p4
   * - Setup, worst, func SS
     - +32.1 ps
     - +18.2 ps (``cost_ready`` to clock gate ``_118844_``)
   * - Hold, worst, func
     - -7.4 ps at FF
     - +6.8 ps at FF, +11.1 TT, +19.5 SS
   * - Hold, worst, shift
     - -205 ps at SS
     - +6.8 ps at FF, +11.1 TT, +19.5 SS
   * - Port clock arrival, clk, SS
     - 77.9 ps, 8 of 236 over
     - 42.8 ps, 0 of 238 over
   * - Clock slew, TT
     - met
     - 57.4 ps (at most 60)
   * - Cells placed
     - 81,825
     - 76,428
   * - Hold cells (named ``hold*``)
     - 8,350
     - 2,711
   * - Clock gates
     - 397
     - 445 (50 clones)
   * - Standard-cell area
     - 13,062 um2
     - 12,535 um2
   * - Utilization after routing
     - 54.1%
     - 53.0%
   * - SLVT share
     - 8.1%
     - 8.7%
   * - Power, workload at TT
     - 52.6 mW
     - 52.5 mW
   * - IR drop, VDD and VSS
     - 1.41%, 1.37%
     - 1.45%, 1.21%

Hold cells fell to a third, against the half that was aimed at. Power and IR moved by less than the
macros' share leaves to the logic: the fakeram views carry 25.3 mW of the 52.5.

Not checked
-----------

The DRC deck ran on 75 of the die's 374 windows, as sign-off samples them. The probe of run e2 and the
trial clock-tree stages were not routed. Power and IR rest on the fakeram views' typical data.
