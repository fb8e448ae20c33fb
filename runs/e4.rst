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

The scripts at commit 1e06bb5 and the two commits after it ran from ``change_place`` on, with
``change_synth`` and ``change_plan`` unchanged.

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
