Run e4: release 1.1, the STATUS palette-size ECO on the frozen design
======================================================================

The STATUS change (bits 22:17, palette size K of the last record sent) was made as an ECO on the frozen
design's final database, rebuilt by run r2, in the form the specification sets: the RTL, bench, model and
case changes are ``eco/status_palette_size.patch``, which make applies to a copy in
``build/eco/source``, and the layout change is a chain of ECO stages signed off by
``signoff/ellsworth_plt_eco.toml``. Two attempts ran. The first routed and finished, and a sign-off run on
a copy of its database found four misses, each of which changed a script. The second ran with those
fixes.

Netlist change
--------------

``eco/cones.py`` compared the frozen netlist with the patched copy's synthesis, as in run e3:

::

   12 new registers, 6 readers, 70 cells to build, 48 leaves

``eco/palette_size.tcl`` put each new flop on the clock net of a register that shares its clock gate,
built the 70 cells, and removed the 15 cells of the old read multiplexer of ``apb_rdata[22:17]``
(``_105329_`` to ``_105343_``, the names that ``[frozen] except`` lists). The chains went from six of 1,001
and ten of 1,000 flops to fourteen of 1,001 and two of 1,002. Ten of the twelve new flops had to go into
the ten chains of 1,000, whose flops near them are on other clock branches, so only two links could stay
on their own clock net.

First attempt
-------------

Shift hold on the new scan links was mended on placement estimates with 14 hold cells, as in e3. 265 routed
nets passed within 0.1 um of a new cell on M1 or M2, and 404 nets were routed on the cut-down copy (18,813
held nets and 26,717 cells kept, 55,162 cells removed). The router's markers by pass were 783, 27, 16, 1,
1 and 0, in 18 minutes. In the full layout the router's rule check read 362 markers over the box of the new
wires against 363 in the frozen layout, two of them on rerouted nets (corner spacing on M3 and M4). The
flavour-swap stages made 17 swaps, and the functional session read:

::

   ECO before, func
   worst slack max 18.9
   worst slack min -74.5

A sign-off run of a copy of that database gave SIGNOFF FAIL with four misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause and fix
   * - slack
     - hold in func, -24.3 ps SS, -51.0 TT, -67.0 FF, ``apb_write`` to ``apb_rdata[21]``
     - the new read multiplexer had none of the hold cells that the flow gave the old one, and the shift
       session had timed only shift. ``eco/func_hold.tcl`` now times func in a session of its own and
       puts hold cells in front of every new data and scan input, to 25 ps on placement estimates, since
       routed wires read up to 19.7 ps less than the estimates on the new scan links
   * - electrical
     - ``port_buffers``: ``apb_addr[2]``, ``apb_addr[3]``, ``apb_addr[4]`` and ``apb_write`` meet logic
     - those ports' single loads are hold cells, and the script read behind a port only through a BUF
       cell. It now reads behind a single BUF or HB cell
   * - routing
     - corner spacing on M4 between ``net7080`` (new) and ``net6143`` (held)
     - the router passes spacing to FIXED wires. ``eco/route_nets.tcl`` now checks the region with the held
       wires ROUTED after each routing, and routes a held net in a marker with a new wire again, from its
       own guides, up to three times
   * - frozen
     - ``FILLER*`` in ``except`` matches no change
     - sign-off does not count fill, so the entry was removed

Everything else passed on that copy, ``equiv``, ``rtl``, ``lvs``, ``drc``, ``gatesim`` and the frozen pins,
outline and placement among it (cells added 96, removed 15, moved 0, nets rerouted 388). Shift hold was
+1.5 ps at FF, on the new link from ``status_data[19]`` into ``lane_distance[248]``.

Second attempt
--------------

The scripts at commit 759e138 ran from ``change_place`` on, with ``change_synth`` and ``change_plan``
unchanged, and the sign-off run was made at 7cd7653, which added the configuration's goals.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - What it did
   * - ``change_place``
     - 2.3
     - 82 cells built and 15 removed, 12 flops stitched, 14 hold cells on new scan links (shift, to 5 ps on
       placement estimates, the link into ``lane_distance[217]`` at +1.0 ps with the largest hold cell)
   * - ``change_hold``
     - 4.1
     - func at both corners: the six APB read bits from -32.8 to -44.9 ps to 26.1 to 35.3 ps, every new
       data and scan input at 25 ps or more, with 37 hold cells; 289 nets near new cells added
   * - ``change_wires``
     - 23.6
     - 497 nets routed on the cut-down copy (20,025 held nets and 28,094 cells kept, 53,822 cells
       removed); one round, no held net in a marker with a new wire
   * - ``change_check``, ``change_route``
     - 2.6
     - the frozen layout's check: 363 markers in the box, the ECO's 357, one on rerouted nets (corner
       spacing on M3 between two new wires, a kind the frozen layout shows there too)
   * - ``change_func``, ``change_shift``, ``change_apply``
     - 3.5
     - no swap needed
   * - ``change_final``
     - 4.3
     - fill report, GDS

Detailed routing on the cut-down copy:

::

   pass  markers  minutes
   0         804      8.5
   1          34      8.0
   2          32      1.6
   3           5      0.8
   4           2      0.4
   5           0      1.0

   [INFO DRT-0267] cpu time = 03:19:20, elapsed time = 00:20:15, memory = 17868.45 (MB), peak = 21044.07 (MB)
   ECO: routing round 1, 278 markers in the region, 0 held nets in a marker with a routed net

The flow's own timing on extracted wires, before the flavour-swap stages (5_4_eco_func.log,
5_5_eco_shift.log):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, worst
     - Hold, worst
   * - frozen design, func, after its own swaps (run r2)
     - +19.5 ps
     - +6.6 ps
   * - ECO first attempt, func
     - +18.9 ps
     - -74.5 ps
   * - ECO second attempt, func
     - +19.3 ps
     - +6.6 ps
   * - ECO second attempt, shift
     - +6,770.9 ps
     - +6.6 ps

Sign-off
--------

``signoff run signoff/ellsworth_plt_eco.toml -j 10 --record`` on the second attempt's database: **SIGNOFF
PASS**, 29 passed (antenna, rebuilt, levels and faults not applicable; record not compared, since this run
wrote the configuration's first rows into runs/signoff.csv). ``frozen`` passed with the pins, the pin
order, the outline and the placement of the frozen design unchanged, and the 15 listed cells the only
ones removed. ``equiv`` proved the layout's netlist against the patched copy's synthesis (16,018
registers) and ``rtl`` against the patched RTL. The goals of the configuration:

::

   goals cells_moved 0 (at most 0)
   goals cells_added 133 (at most 166)
   goals nets_rerouted 479 (at most 758)

The 133 cells are the plan's 82 (12 flops, 70 logic cells), 14 hold cells on scan links for shift and 37
hold cells for the functional mode. The 479 nets are 0.6% of the frozen design's 75,845. The ceilings of
the configuration come from the plan: 82 cells and up to two hold cells for each of the 42 new data and
scan inputs, and 1% of the frozen design's signal nets.

Slack before (run r2, the frozen design) and after (this run), in ps, from the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - setup, func
     - +18.2
     - +15.2
     - +127.1
     - +125.5
     - +186.9
     - +186.9
   * - hold, func
     - +19.5
     - +19.5
     - +11.1
     - +11.0
     - +6.8
     - +7.1
   * - setup, shift
     - +6,750.1
     - +6,752.7
     - +7,037.8
     - +7,039.0
     - +7,183.8
     - +7,185.2
   * - hold, shift
     - +19.5
     - +19.5
     - +11.1
     - +11.0
     - +6.8
     - +7.1

The worst setup path is the frozen design's own (``cost_ready`` to a clock gate), 3.0 ps slower at SS
after the neighbouring nets were routed again. The worst hold path in both modes is the frozen design's
scan link from ``stage2_tag[59]`` into ``u_ingest.sequence_count[0]``, so every new link is above +7.1 ps
at FF. The link into ``lane_distance[217]``, 4 ps under the shift-hold margin on placement estimates in e3 and
in this run's ``change_place`` (+1.0 ps), went from +1.0 to +28.4 ps in the functional session with its
hold cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (r2)
     - ECO (e4)
   * - placed cells
     - 76,428
     - 76,546
   * - registers
     - 16,006
     - 16,018
   * - standard-cell area
     - 12,535 um2
     - 12,547 um2
   * - wire length
     - 487,220 um
     - 488,812 um
   * - power, workload at TT
     - 52.50 mW
     - 52.51 mW
   * - IR drop VDD, VSS
     - 1.45%, 1.21%
     - 1.45%, 1.21%
   * - port skew on ``clk``, SS
     - 42.8 ps
     - 42.8 ps
   * - clock slew, TT
     - 57.4 ps
     - 57.4 ps

Own scripts and views on the ECO database passed: ``check_floorplan.py`` (8 passed, 16 chains of 1,001 to
1,002 flops), ``scan_shift_sim.py`` (16,018 flops in 16 chains of 1,001 to 1,002), ``four_state_sim.py``
on the patched RTL, ``flat_timing.py`` and ``check_targets.py`` (utilization 53.0%, SLVT 8.7% of 76,546
cells, keep-out empty, 327 pins on their edges, CU interval 1,674 cycles). ``make views-only`` wrote and
loaded every view: the abstract with the keep-out open on M1 to M7, 76,556 and 186,245 instances in the
two netlists, 173 setup, 171 hold and 149 clock-to-output arcs in each Liberty model, and both SDC files
equal to the port summary.

What failed or went unchecked
-----------------------------

- These steps ran one by one in the working checkout (``make change``, then ``signoff run``, the own
  scripts and ``make views-only``), with the frozen design's sign-off beside the ECO's first stages.
- The release check (run r3), ``make signoff`` in the fresh clone at commit 8c4d632 on the build folder
  that run r2's ``make final`` filled, found every frozen stage unchanged and ran the ECO's stages again.
  They did not give this run's layout: the same 497 nets were routed, but the router's markers by pass on
  the cut-down copy were 838, 62, 26, ... 0 against 804, 34, 32, ... 0 here, and the full-layout check read
  six markers on rerouted nets against one. The router on the cut-down copy is therefore not repeatable
  run to run at 12 threads, unlike the full route of runs r1 and r2, and r3's ECO failed sign-off on one
  corner spacing between two new wires (``runs/r3.rst``).
- The router's rule check on the full layout reads one marker on rerouted nets in this run (corner spacing
  on M3 between two new wires), which neither the router on the cut-down copy nor sign-off's routing check
  reports.
