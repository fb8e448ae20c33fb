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
