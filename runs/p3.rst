Run p3: clock edits and shift-mode hold ahead of routing
========================================================

RTL at commit fede0ef, flow at commit c7ed99b. Synthesis, floorplan and placement are those of runs p1 and
p2, reused because their inputs' content had not changed. The clock-tree stage ran again with the edits
that p2's sign-off run called for, and a new stage repaired hold in the scan shift mode. Global routing
and detailed routing then ran with p2's settings.

Clock-tree stage
----------------

The tree builder gave the same tree as in p2. ``flow/clock_repair.tcl`` then, before repair:

::

   Removed 15 delay buffers ahead of the test clock mux.
   10 SRAM clock gates are ICGx4.
   leafbuf_07620 drives 5 sinks of clknet_2_3__leaf__064154_.
   leafbuf_17621 drives 2 sinks of clknet_2_3__leaf__064154_.
   leafbuf_27622 drives 9 sinks of clknet_2_2__leaf__064154_.
   leafbuf_37623 drives 4 sinks of clknet_1_1__leaf__064155_.
   leafbuf_47624 drives 1 sinks of clknet_1_1__leaf__064155_.
   leafbuf_57625 drives 3 sinks of clknet_1_1__leaf__064155_.
   leafbuf_67626 drives 12 sinks of clknet_4_2_0__064341_.

With nets limited to 64 sinks, ``repair_design`` put 91 buffers into 42 nets and resized 47 cells. Repair
at both corners then ended at setup +1.5 ps and hold +9.0 ps (placement estimate), with 8,149 hold cells,
against 5,186 in p2. The difference was not traced cell by cell; the ICGx4 SRAM gates clock the macros
earlier and with sharper edges, which shortens every path from an SRAM output.

Shift-mode hold
---------------

``flow/shift_hold.tcl`` read the clock-tree database with ``constraints/shift.sdc``. With the delay chain
gone, 10 endpoints missed hold in shift, the worst by 134.1 ps (placement estimate, against 552 ps at SS
in p2's sign-off run); 17 delay cells repaired them to +9.5 ps.

Global route
------------

No overflow, and layer use as in p2 (M2 44.1%, M3 39.6%, M4 29.3%, M5 13.3%, M6 13.8%, M7 0.4%). Repair
after global routing resized one cell for the one setup endpoint below zero and added 184 hold cells. A
separate timing run on this database (slow corner, placement-estimated parasitics, scan enable held at 0)
again reads -12.0 ps at the clock gate ``_118844_`` fed from ``cost_ready``, the path that p2's sign-off
run, with routed parasitics, found at +140 ps at TT and not among the worst at SS.

Detailed route
--------------

::

   iteration  markers  minutes
   0           21,221    26.0
   1            2,259    39.8
   2            1,381    22.8
   3               33    11.2
   4                8     1.0
   5                8     0.9
   6                0     5.9

No marker after 108 minutes on twelve threads, at a peak of 31 GB, and no antenna violation. The
standard-cell area is 18,406 um2, 55% of the core, against 18,373 um2 in p2. The layout picture
``runs/layout.png`` is this routed database with the power grid hidden.

Sign-off
--------

``make final`` streamed the GDS, then ``signoff run signoff/ellsworth_plt.toml --record -j 12`` ran from
the checkout while the own scripts ran beside it, as ``make signoff`` runs them. The pending rows were
still p2's, so the run also failed on rows under which nothing failed any more:

::

   FAIL  electrical   13 of 19 items passed   (only the six stale pending rows)
   FAIL  slack        32 of 38 items passed
   FAIL  clocks       10 of 15 items passed
   figures: cell_area_um2=13062 wire_length_um=4.8627e+05 power_mw=52.641 setup_slack_ns=0.03206
            hold_slack_ns=-0.20517
   SIGNOFF FAIL ellsworth_plt (not signed off): 25 passed; failed: slack, clocks, electrical

Against p2:

- data slew: met at every corner in both modes (p2: 0.414 ns at SS);
- clock slew at TT: met (p2: 110.8 ps on 30 pins);
- hold in func: met at SS and TT; -7.4 ps at FF on 3 endpoints, worst ``u_output.record_cost[11]`` to
  ``cost_data[11]``;
- hold in shift: -205 ps at SS on 14 endpoints, -148 ps at TT on 17, -116 ps at FF on 23, worst
  ``scan_in[5]`` to ``settings_data[18]/SI`` (p2: -552 ps on 109). The shift-hold stage's placement
  estimate had read these paths repaired;
- port clock arrival on ``clk``: 77.9 ps from the mean at SS on 8 of 236 port registers, 60.1 ps at TT,
  50.06 ps at FF, worst ``cost_data[11]`` (p2: 39.7 ps, met). The leaf buffers that cured the clock slew
  sit in front of output-port registers of the cost interface and clock them later;
- setup +32.1 ps at SS; IR drop 1.41% VDD and 1.37% VSS; DRC, LVS, routing, power, gatesim, equiv, rtl,
  mutants and coverage pass as in p2.

Own scripts: floorplan, scan shift (16 chains of the final netlist), four-state and flat timing pass;
``check_targets.py`` passes utilization (54.1% final), SLVT (8.1% of 81,825 cells), keep-out, pin sides
and the CU interval (1,674), and fails port clock arrival at 89 ps from the mean (at most 50).

``signoff/pending`` now lists p3's misses, and ``runs/signoff.csv`` holds p3's figures. A run of the
checks concerned with the new rows, ``signoff run --only slack,clocks,electrical,record``, on the same
database:

::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        32 of 36 items passed
   OPEN  clocks       10 of 13 items passed
   PASS  record       4 of 4 items passed
   SIGNOFF PARTIAL ellsworth_plt (not signed off): 2 passed; open: slack, clocks

The whole run with these rows was not repeated. What p3 leaves
for the next run: the leaf buffers must not delay port registers, and the scan-in paths into the
register-bus domain need their hold repaired on routed parasitics, which the ECO stage on the routed
database is to do.
