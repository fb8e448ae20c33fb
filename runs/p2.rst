Run p2: first routed database, GDS and sign-off run
===================================================

RTL at commit fede0ef, flow at bc535ca, ``make signoff`` in a fresh clone whose ``build`` folder held the
stages of run p1. Synthesis, floorplan and placement were reused unchanged, since their inputs' content
had not changed. The clock-tree stage ran again, because a comment in ``flow/clock_repair.tcl`` had changed
its key after p1. It gave the same result: setup +3.2 ps and hold +9.0 ps after repair, with 5,186 hold
cells. Global routing and detailed routing ran with the changes below.

What changed from p1
--------------------

Run p1's detailed routing took 34, 45 and 32 minutes for its first three iterations on eight threads and
was stopped at 2,631 markers. Global routing had put 35% of M2's capacity and 31% of M3's to use, with
the platform's flat layer adjustment of 0.25, while M5 carried 7% and M7 almost nothing. Most markers
were shorts and end-of-line spacing on M2 and M3 among the standard-cell pins. For p2:

- ``flow/global_route.tcl`` sets the adjustment to 0.60 on M2, 0.50 on M3 and 0.20 on M4 to M7;
- global routing is a stage of its own (``make grt``), so that it can be judged before detailed routing;
- detailed routing runs on twelve threads and stops after twenty iterations at most.

Clock tree
----------

The tree is the one of run p1, built again with the same result. Read from the sign-off extraction at SS
(OpenSTA ``report_clock_latency`` on the final database, func):

::

   clk    rise latency 329.2 to 493.5 ps, skew 164.2 ps
   pclk   rise latency 128.9 to 220.2 ps, skew  91.3 ps

At the 209 port registers that ``scripts/check_targets.py`` counts, insertion runs from 393 to 455 ps
around a mean of 404 ps (flow SPEF); sign-off's port-skew item finds at most 39.7 ps from the mean on
``clk`` and 38.1 ps on ``pclk``. Hold repair put 5,186 cells in after the tree and 191 after global
routing. The 16 scan chains are those of run p1 (six of 1,001 flops, ten of 1,000).

Global route
------------

No overflow. Demand moved from M2 and M3 to M4 and M5:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              353850        155828           44.04%             0 /  0 /  0
   M3              672909        266221           39.56%             0 /  0 /  0
   M4              789020        231117           29.29%             0 /  0 /  0
   M5              811414        106846           13.17%             0 /  0 /  0
   M6              641281         87795           13.69%             0 /  0 /  0
   M7              648350          3088            0.48%             0 /  0 /  0

In p1 the demand was 257,316 on M2, 317,032 on M3, 152,684 on M4 and 52,909 on M5. Repair after global
routing added 191 hold cells and one buffer and resized four cells.

A separate timing run on the global-route database (slow corner, placement-estimated parasitics, scan
enable held at 0 as sign-off holds it) found one negative setup endpoint: the clock gate ``_118844_``,
whose enable comes from the ``cost_ready`` input through an OR2 and an AO21, at -12.0 ps. The gate's
clock arrives at 334 ps against a register mean of 485 ps, so its enable has 150 ps less than a register
fed from the same port. With scan enable free, as the flow times it, 13 more endpoints miss by up to
9.1 ps, all of them scan-enable pins on the register-bus side, where the crossing bound of 1 ns applies to
the scan-enable input.

Detailed route
--------------

::

   iteration  markers  minutes
   0           21,037    24.4
   1            2,453    30.0
   2            1,516    19.7
   3               38    10.5
   4                5     1.0
   5                5     0.2
   6                0     2.7

The router ended with no marker after 88 minutes on twelve threads, at a peak of 31 GB. Antenna checks
after routing found no violation. Wire length is 485,502 um: 84,000 on M2, 160,000 on M3, 134,000 on M4,
56,000 on M5, 50,000 on M6 and 1,800 on M7. The standard-cell area is 18,373 um2, 54% of the core after
routing.

The layout picture ``runs/layout.png`` is this routed database with the power grid hidden.

Finishing and GDS
-----------------

The finishing stage added no metal fill (the platform has no fill rules) and streamed the GDS with the
platform's layer map in 15 seconds; the fakeram macros are abstracts with no layout. The flow's own grid
analysis, with its default feed over the top straps, read a worst drop of 13.0 mV on VDD and 13.7 mV on
VSS.

Sign-off
--------

``make signoff`` in the fresh clone ran ``signoff run signoff/ellsworth_plt.toml -j 14`` on the GDS in 15
minutes, then the own checks. The clone lay outside the project's parent folder, so the lock check had
nothing to compare there (N/A); the recording run below, from the project's own checkout, passed it.

::

   PASS  placement, size, structure, design, bench, grid, coverage, crossings, equiv, parasitics,
         corners, macros, lvs, exceptions, constrained, sdc, power, gatesim, rtl, routing, drc, ir,
         mutants, goals
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        30 of 36 items passed
   FAIL  clocks       11 of 13 items passed
   ERROR record       runs/signoff.csv has no row for ellsworth_plt
   figures: bench_cu_interval_cycles=1674 synth_cells=70734 die_area_um2=35308 core_area_um2=33724
            cell_area_um2=13030 wire_length_um=4.855e+05 power_mw=52.682 period_ns=1
            setup_slack_ns=0.033878 hold_slack_ns=-0.55198 timed_endpoints=66200 exceptions=10
   SIGNOFF FAIL ellsworth_plt (not signed off)

Worst figures by class:

- setup: +33.9 ps at SS in func, inside a histogram bank (``found`` to ``look_hit[0]``); outputs +104 ps;
- hold in func: -3.7 ps at SS (2 endpoints, ``map_write_data[9]`` to an index-map SRAM), -0.9 ps at TT
  (1), -3.6 ps at FF (5);
- hold in shift: -552 ps at SS (109 endpoints), -407 ps at TT (108), -325 ps at FF (112), all from
  ``scan_in`` ports and scan links into the register-bus flops. In shift those flops take ``clk`` through
  the test clock mux, and the clock tree put a chain of 16 delay buffers on the mux's test input, so that
  domain is clocked about 0.56 ns after the core. The flow repairs hold only in func, where that domain
  is on ``pclk`` and the crossing has no hold check;
- clock slew: 110.8 ps at TT against 60 ps on 30 clock pins, all on four leaf nets of gated branches whose
  sinks lie up to 136 um apart;
- data slew: 0.414 ns at SS against 0.32 ns at the ICGx1 outputs that drive the SRAM clock pins over long
  wires (29 pins at SS), and 0.339 ns at FF on one placement buffer's net with 98 sinks (14 pins at TT,
  24 at FF);
- port clock arrival at SS (sign-off): 39.7 ps from the mean for ``clk`` (at most 50) and 38.1 ps for
  ``pclk`` (at most 250); in shift, 472 ps against 500, from the same late register-bus domain;
- IR drop at the workload's 52.7 mW: 1.41% on VDD and 1.37% on VSS, with the 45 bump feed points;
- DRC: no marker in the 75 windows of 374 that the deck ran on, besides 54,388 markers of 16 rules that
  stock blocks break too; LVS: no open, short or misplaced port;
- router: no violation; antenna: the kit has no antenna rules (N/A).

The own checks ran on the final database and netlist:

::

   floorplan: 8 passed, 0 failed
   scan shift: PASS            (16 chains of 1,000 and 1,001 flops, 6_final.v)
   four-state: PASS
   flat timing: PASS           (levels: 1, 81,661 kit cells and 10 macros)
   utilization         PASS  start 46.0% (target 46%), final 54.0% of the 33724 um2 core
   slvt_share          PASS  8.1% SLVT (6655 of 81661 cells, at most 25%)
   port_clock_arrival  FAIL  209 port registers, insertion 393 to 455 ps, mean 404 ps, skew 62 ps,
                             worst 51 ps from the mean (at most 50), slow corner, SPEF
   keepout             PASS  0 cells or M1 to M7 shapes in the 25 x 25 um southwest corner
   pin_sides           PASS  327 of 327 pins on their edges
   cu_interval         PASS  1674 cycles, worst of 1 (at most 1700)

``scripts/check_targets.py`` reads the flow's own SPEF (``6_final.spef``) and counts 209 port registers,
where sign-off counts 236 with its own extraction and finds 39.7 ps; the two were not reconciled.

Every failing item is a row of ``signoff/pending`` with its figure, the own check's miss too.

Recording run
-------------

``signoff run signoff/ellsworth_plt.toml --record -j 12`` from the project's checkout, on the same GDS and
with the pending rows in place, wrote the 14 figures of ``runs/signoff.csv`` and ended:

::

   PASS  lock         2 of 2 items passed
   SIGNOFF OPEN ellsworth_plt (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
