Run b1: where release 1.1's power goes
======================================

Run b1 is the first build of the tree at commit 51e6fc1, which holds release 1.1's function (the
``STATUS`` palette size in ``rtl/``) as one design. It ran ``make signoff`` in a fresh clone with an empty
build folder. The tables below measure its power before anything changes, and end with the plan for
release 1.2.

Method
------

We measured at TT on the clock-tree database (``4_cts.odb``) with placement parasitics. The activity is
the workload run (``+test=workload``, CU interval 1,674 cycles) on that database's own netlist, as the
sign-off power step writes it for each pin. The step itself stops there, since it needs routed nets.
``make power-split`` (``scripts/power_split.tcl``) reads that activity into OpenSTA and splits the power
by class and by unit. ``make clock-tree`` (``scripts/clock_tree.tcl``) walks the tree from the ``clk`` pin
at SS, TT and FF. ``scripts/gating_table.py`` pairs every clock gate with its flops and their activity.

The macro figure is the Liberty figure of the fakeram views, an estimate. The block's own logic is the
rest, 27.3 mW, against the 27.2 mW that release 1.1 gave at sign-off (runs r1 and r4).

Sign-off of b1
--------------

``make signoff`` took 128 minutes from the empty folder: synthesis 1.8, floorplan 0.4, placement 5,
clock tree 3.4, global route 6.3, detailed route 79 (30.0 GB), finishing and the flavour swaps about 5,
and the sign-off run with the own scripts and views about 28. Every check passed except ``record``::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 4.7226e+05, recorded as 4.8722e+05 (within 9.74e+03)
    SIGNOFF FAIL ellsworth_plt (not signed off): 27 passed; failed: record

``runs/signoff.csv`` held release 1.1's ECO figures, so the wire length of a layout built from scratch
lies 3.1% from it. The scan shift simulation, four-state simulation, flat timing, ``check_targets`` (CU
interval 1,674 cycles) and every view passed. Worst setup +10.2 ps at SS, worst hold +5.9 ps at FF, clock
slew 50.3 ps at TT, port clock arrival 39.5 ps from the mean, power 52.44 mW.

Power by class
--------------

.. list-table:: b1 at TT on the workload's activity, mW
   :header-rows: 1

   * - Class
     - ``4_cts.odb``, placement estimate
     - ``6_final.odb``, sign-off TT SPEF
   * - Tree buffers and inverters (their own power and the nets between them)
     - 7.74
     - 7.65
   * - Flops' clock pins and leaf wires (switching of the nets that reach them)
     - 2.35
     - 2.30
   * - Clock gates (447)
     - 0.25
     - 0.25
   * - Flop internal (16,018 flops)
     - 9.91
     - 9.90
   * - Logic
     - 7.00
     - 6.98
   * - Hold cells (2,525 and 2,655, nearly all on scan links)
     - 0.05
     - 0.06
   * - Macros (Liberty, estimate)
     - 7.27
     - 7.27
   * - Total
     - 34.58
     - 34.40

Sign-off reports 52.44 mW for the same database, of which 25.30 mW is its own macro figure
(``macro_power_mw``), so the block's own logic is 27.14 mW there and 27.13 mW in the split. The split's
clock classes (tree, leaf and gates, 10.20 mW) match sign-off's ``clock_power_mw`` (10.21 mW).

The tree is the largest class after the flops. Its 2,503 BUFx12 take 8.29 mW with their nets, and 690 of
them toggle every cycle and take 7.06 mW of that. They are the leaves of the ungated registers, whose
clusters hold 10 flops each, and the 9 to 12 levels above the clock gates. The 1,813 BUFx12 behind gates
take 1.23 mW, since their gates are mostly closed.

An ungated flop costs 1.69 uW on average and a gated one 0.21 uW (the same SDFHx1 cell), so most of a
flop's power is its clock.

Power by unit
-------------

.. list-table:: Flop internal power and macro power by unit, mW
   :header-rows: 1

   * - Unit
     - Flops
     - Flop internal
     - Macros
   * - u_cluster
     - 5,283
     - 6.04
     -
   * - u_histogram
     - 4,572
     - 1.17
     - 3.12
   * - u_index
     - 1,111
     - 0.90
     -
   * - u_run
     - 853
     - 0.39
     -
   * - u_cu_buffer
     - 208
     - 0.27
     - 1.95
   * - u_predictor
     - 474
     - 0.20
     - 0.52
   * - u_ingest
     - 362
     - 0.18
     -
   * - u_output
     - 357
     - 0.10
     -
   * - u_index_map
     - 1
     -
     - 1.68
   * - registers of the top level
     - 2,555
     - 0.64
     -

Logic cells carry synthesis names, so logic (7.00 mW) and hold cells have no unit.

Clock gates and flops
---------------------

Synthesis put 11,507 flops behind 437 gates (ICGx1, 52 of them clones for spread groups), and left 4,511
behind none. The enable duty is weighted by each gate's flops.

.. list-table:: Gated and ungated flops by unit
   :header-rows: 1

   * - Unit
     - Gates
     - Gated flops
     - Enable duty
     - Ungated flops
     - Output changes per cycle, ungated
   * - u_cluster
     - 54
     - 2,152
     - 0.011
     - 3,131
     - 0.272
   * - u_histogram
     - 121
     - 4,248
     - 0.093
     - 324
     - 0.040
   * - u_index
     - 35
     - 857
     - 0.296
     - 273
     - 0.161
   * - u_run
     - 53
     - 729
     - 0.150
     - 124
     - 0.106
   * - u_predictor
     - 14
     - 362
     - 0.012
     - 154
     - 0.004
   * - u_output
     - 7
     - 324
     - 0.095
     - 33
     - 0.066
   * - u_ingest
     - 7
     - 259
     - 0.070
     - 112
     - 0.054
   * - u_cu_buffer
     -
     -
     -
     - 208
     - 0.049
   * - top level
     - 137
     - 2,434
     - 0.082
     - 121
     - 0.069

``build/analysis/gates.tsv`` lists each gate with its flops and duty. Most gates are open a few percent of
the time. Of the ungated flops, 3,131 are in ``u_cluster``: the distance units of the array (864 difference
registers, 320 lane distances), the minimum tree (124), the restoring divider (544), and the pair units
and pair pipeline of the bin stages (about 700).

The busy share of each stage, as the duty of its valid register over the workload:

.. list-table::
   :header-rows: 1

   * - Stage
     - Valid
     - Busy share
   * - Pixel input
     - ``u_ingest.pin_valid``
     - 0.14
   * - Histogram beat stage
     - ``u_histogram.beat_stage_valid``
     - 0.28
   * - Cluster bin stages
     - ``u_cluster.stage_valid``
     - 0.24
   * - Distance array (cluster passes and index queries)
     - ``u_cluster.u_array.valid_pipe``
     - 0.79
   * - Centroid divider
     - ``u_cluster.u_divider.valid``
     - 0.03
   * - Index assignment
     - ``u_index.valid_delay``
     - 0.55
   * - Run decision
     - ``u_run.cost_valid``
     - 0.29
   * - Predictor
     - ``u_predictor.fetch_valid``
     - 0.05

The tree
--------

.. list-table:: Insertion delay of the 15,854 clk flops on ``4_cts.odb``, placement estimate, ps
   :header-rows: 1

   * - Corner
     - Mean
     - Min
     - Max
     - Spread
     - Gates' own delay, mean
   * - SS
     - 445.1
     - 402.8
     - 486.1
     - 83.3
     - 19.2 (4.3%)
   * - TT
     - 326.2
     - 296.0
     - 358.5
     - 62.5
     - 13.0 (4.0%)
   * - FF
     - 259.0
     - 235.3
     - 286.7
     - 51.4
     - 9.5 (3.7%)

On the final database with sign-off's SPEF of each corner the mean and spread are 417.5 and 78.9 ps at
SS, 307.6 and 55.6 at TT, and 245.4 and 44.2 at FF.

A flop sits 11 to 14 cells below the ``clk`` pin (151, 3,635, 10,999 and 1,069 flops). The tree builder
treats the 441 gates as macro sinks and the 4,461 ungated flops as a register net, and builds an H-tree for
each and then one for every gated net. The gates sit 9 to 12 levels down. Below a gate, the gated net gets
an H-tree of its own of 2 to 4 levels, with a BUFx12 at each level and clusters of 10 flops, so each ICGx1
drives one buffer and the gates add only 4% of the insertion delay. The stock settings chose BUFx12 as
root and sink buffer, with clusters of 10 flops in 50 um.

.. list-table:: Tree cells, b1
   :header-rows: 1

   * - Cell
     - Count
     - Toggling every cycle
   * - BUFx12
     - 2,503
     - 690
   * - BUFx8
     - 322
     - 112
   * - BUFx4
     - 220
     - 58
   * - ICGx1, ICGx4 (SRAM gates)
     - 431, 10
     -
   * - Inverters on clock nets
     - 874
     -

Tree trials at the clock-tree stage
-----------------------------------

Three trials rebuilt only the tree from b1's placement (``3_place.odb``), each with ``CTS_ARGS`` on the
command line, and were measured the same way on their ``4_1_cts.odb``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Total mW
     - Tree mW
     - Leaf mW
     - SS mean, spread ps
   * - b1
     - stock: BUFx12 root and sinks, clusters of 10 in 50 um
     - 34.58
     - 7.74
     - 2.35
     - 445.1, 83.3
   * - x1
     - sink buffer BUFx4, clusters of 20 in 30 um
     - 30.90
     - 4.25
     - 2.08
     - 458.8, 81.1
   * - x2
     - sink buffer BUFx8, clusters of 30 in 40 um
     - 31.05
     - 4.44
     - 2.08
     - 448.1, 85.1

x1 saves 3.7 mW at the tree stage with the same spread. Its worst register clock slew at TT is the same as
b1's (73 ps at ``cost_data[6]``, on placement estimates, where sign-off of release 1.1 read 57.4 ps after
routing), and 16 clock pins are over 50 ps against 4 in b1. The worst hold and setup slack at TT after the
stage's own repair were +15.1 and +95.7 ps, against +14.9 and +93.3 in b1.

The plan that follows
---------------------

Two measures, from the tables above. Each is judged at the clock-tree stage on the workload's activity.
The plan was reviewed before the RTL changed (``doc/design_review.rst``, rows P1 to P5), and the list below
is the plan after that review.

#. **Tree settings.** The clustered nets (the ungated register net and the large gated nets) get sink
   clusters of at most 20 flops within 30 um, each driven by a BUFx4, with BUFx12 and BUFx8 kept for the
   trunk (trial x1). In x1, 296 BUFx4 drive 5,720 flops (19.3 each), and the leaves of the small gated
   nets stay BUFx12 (1,284 drive 9,659 flops). Estimated saving 3.7 mW, with the same spread and an
   insertion delay 14 ps longer at SS. Trial x3 (BUFx8 trunk) saved 0.6 mW more but spread the SS arrival
   over 99.6 ps, and a trial with clock gates clustered 16 at a time within 40 um spread it over 162 ps.
#. **Enables on the clustering unit's pipelines.** Registers that load every cycle whether or not their
   stage holds a valid bin get that stage's valid as enable, so that synthesis puts them behind clock
   gates. No stage reads a held register without an ungated valid or open bit that masks it.

   - ``plt_divider``: the numerator and divisor registers load on ``input_valid``, each restoring step on
     ``valid[step-1]``. 544 flops, busy 3%.
   - ``plt_cluster`` bin stages: the five pair units load on ``stage_valid[1]`` and ``stage_valid[2]``, the
     pair pipeline (``pair_distance_late``, ``pair_above``, ``pair_closer``) on the valid of the stage
     before it, the weighted color (``partial_low``, ``partial_high``) on ``stage_valid[COMPARE]``,
     ``stage_product`` and ``stage_weight`` on ``stage_valid[DECISION]``, and ``stage_count`` on the
     valid of the stage before. About 600 flops, busy 24%.
   - The distance array and its minimum tree stay ungated (row P1). They are busy 79% of the cycles, so
     they would save about 0.37 mW, at the cost of clock gates inside the cluster loop.

   The two groups remove 544 x 0.97 + 600 x 0.76 = 984 flops' worth of clock cycles, at roughly 1.3 uW
   each, so the estimated saving is 1.3 mW plus their share of the always-on leaf buffers, about 0.2 mW.
   Cost: about 20 gates, whose enables start at valid registers.

Together the measures are estimated at 5.2 mW against the 4.1 mW asked. The hold cells are not a power
measure (0.05 mW), and sizes on paths with slack and the SRAM accesses are left for later, since the first
two measures are expected to reach the goal.
