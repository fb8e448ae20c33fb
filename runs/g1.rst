Run g1: color table and mended port rules
=========================================

Run g1 builds commit d38f8ba from an empty build folder in a fresh clone. The commit holds release 1.1's
function with four faults at the ports mended:

- Each CU takes the settings held when its opening beat was accepted at the port. ``plt_ingest`` had
  loaded the CU tag, with the settings, in every cycle that the opening beat waited behind a busy
  histogram, so a write that landed in that wait changed the CU. The settings now travel with each beat
  from the pin register through the skid buffer into the tag.
- A core reset of any length reaches the register side. ``core_in_reset`` is a four-phase request that the
  register side answers, the register side withdraws a waiting copy and cancels a waiting status read when
  it answers, and the core serves no request from before the reset. A copy sent into a starting reset had
  been used after it, and a short reset could leave a status read with cleared or mixed counters.
- The histogram is a color table of 256 entries in flops with two lookup ports, and the four banks hold
  partial counts. Linear probing in the hashed banks took up to 166,140 cycles between headers for 32x32
  CUs of crowded color sets (a red and green grid, the web-safe colors, one hash bucket). Counting now
  takes at most 512 cycles plus the pipeline for any colors, and the bins are taken in order of first
  appearance.
- The review of that plan (``doc/design_review.rst``, rows H1 to H10) moved the bin forming into the cycle
  that the bank outputs arrive, which keeps the read-to-accumulate loop at ten cycles, and added a guard
  so that the core serves a request only once it has seen it low since the reset answer.

The flow keeps slew 10% under the limit in repair (``SLEW_MARGIN``), since run a2 failed ``electrical`` on a
placement-buffer net at 2.3% over 0.32 ns. The plan was ``make final``, then ``signoff run --record``, the
own scripts and the views. The run was stopped in the first repair iteration of detailed routing, so it
has no routed database, no sign-off and no views.

Stages
------

.. list-table:: Stage times on 8 threads (detailed routing on 12)
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 5.7
     - 80,813 cells (run a2: 70,374), 17,948 um2 with the macros
   * - Floorplan
     - 3.3
     - starting area 18,039 um2, 53.5% of the frozen core (a2: 46.0%)
   * - Placement
     - 16.5
     - 58.5% utilization, setup +104.1 ps at SS with ideal clocks
   * - Clock tree and its repair
     - 7.8
     - setup -1.5 ps, hold +10.0 ps (placement estimate)
   * - Shift-mode hold
     - 3.8
     -
   * - Global route and repair
     - 19.9
     - no overflow after two extra iterations, setup +0.3 ps after repair (19 endpoints repaired)
   * - Detailed route
     - stopped after about 140
     - 23,918 markers after the first pass (67 minutes), 12,240 at 70% of the first repair iteration

Global routing used 53.1% of M2, 49.1% of M3, 40.7% of M4 and at most 22% above, for an estimated
815,553 um of wire::

    [INFO GRT-0096] Final congestion report:
    M2              338113        179558           53.11%             0 /  0 /  0
    M3              672909        330537           49.12%             0 /  0 /  0
    M4              789020        321105           40.70%             0 /  0 /  0
    Total          3901087       1121485           28.75%             0 /  0 /  0

Detailed routing
----------------

The router's first pass took 67 minutes on twelve threads at a peak of 32 GB and left 23,918 markers::

    [INFO DRT-0199]   Number of violations = 23918.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 23918 violations.
        elapsed time = 00:05:25, memory = 32188.34 (MB).
        Completing 20% with 23918 violations.
        elapsed time = 00:17:45, memory = 32061.72 (MB).
        ...
        Completing 60% with 12240 violations.
        Completing 70% with 12240 violations.

Run p2 left 21,037 markers after a first pass of 24 minutes and took 88 minutes in all. At g1's pace the
first repair iteration alone took over an hour and stood at 70% with 12,240 markers, and the route and
sign-off could not end within the time left, so the run was stopped there. The placer had spread the color
table's 7,008 flops over a strip of about 130 x 50 um along the south edge (x 46 to 175 um, y 9 to
60 um), away from the four banks at x 78 to 113 um and y 39 to 126 um. Each of the two lookup colors is
compared with every entry, which makes that strip a likely place for the markers, but the router writes
its marker report only at the end, so where they sit was not read.

The standard-cell area in 20 x 20 um bins of the tree-stage database (macros left out, so bins over a
macro read low) is 60 to 69% along the south strip that holds the table, 60 to 71% in the middle columns
east of the banks and up to 79% along the north edge, where the APB and scan pins are. The density is
high over much of the core, not in the table's strip alone. The earlier runs were not binned this way::

    y (um)  x = 0  20  40  60  80 100 120 140 160 180 200
     140       28  59  79  66  64  61  44  57  42  61  26
     120       34  63  66  59  60  50  66  64  68  54  35
      20       35  21  55  33  66  63  67  69  69  64  14
       0        0  34  59  61  60  62  62  60  22  11   1

Power at the tree stage
-----------------------

Measured as in runs b1, a1 and a2: TT, placement parasitics, the workload's activity on the stage's own
netlist (``make power-split``). These are estimates, and the macro figure rests on the typical-only SRAM
views.

.. list-table:: Power by class at the tree stage, mW
   :header-rows: 1

   * - Class
     - a2
     - g1
   * - Tree buffers and inverters
     - 4.33
     - 5.14
   * - Flops' clock pins and leaf wires
     - 1.80
     - 1.92
   * - Clock gates
     - 0.26
     - 0.34
   * - Flop internal
     - 8.40
     - 8.89
   * - Logic
     - 6.48
     - 7.98
   * - Hold cells
     - 0.05
     - 0.06
   * - Macros (Liberty, estimate)
     - 7.27
     - 8.02
   * - Total
     - 28.58
     - 32.35

The block's own logic is 24.33 mW at this stage against a2's 21.31. Run a2 went from 28.58 mW at the tree
stage to 46.46 mW at sign-off, so g1 is likely to miss both release 1.2 goals (48.4 mW and 23.066 mW for
the own logic) by about 2 to 3 mW. That is an estimate from a tree-stage figure, not a sign-off result.

Open
----

- Detailed routing of the color table design has not finished, so head has no sign-off figure. The next
  run should first find where the markers sit, and keep the color table together beside the banks
  (a region or cell padding for its compare field) before it is routed again.
- The slew margin that answers run a2's ``electrical`` miss is untested on a routed layout.
- The bench figures of head stand: every run passes, and the workload gives 1,668 cycles between headers
  for every worst-case 32x32 CU.
