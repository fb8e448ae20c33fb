Run a2: second power recovery attempt
=====================================

Run a2 builds commit 72c9f4c from an empty build folder in a fresh clone: release 1.1's outline given in
the configuration, sink clusters of 20 flops on BUFx4 leaves, and enables on the clustering unit's divider,
pair pipeline, weighted color and bin counts. The distance unit, the distance array and the pair units are
release 1.1's. After ``make final`` it ran ``signoff run --record``, then the own scripts and the views.

At the clock-tree stage
-----------------------

Measured as in runs b1 and a1: TT, placement parasitics, the workload's activity on the stage's own
netlist.

.. list-table:: Power by class at the tree stage (``4_cts.odb``), mW
   :header-rows: 1

   * - Class
     - b1
     - a1
     - a2
   * - Tree buffers and inverters
     - 7.74
     - 4.59
     - 4.33
   * - Flops' clock pins and leaf wires
     - 2.35
     - 1.78
     - 1.80
   * - Clock gates
     - 0.25
     - 0.27
     - 0.26
   * - Flop internal
     - 9.91
     - 8.23
     - 8.40
   * - Logic
     - 7.00
     - 7.31
     - 6.48
   * - Hold cells
     - 0.05
     - 0.06
     - 0.05
   * - Macros (Liberty, estimate)
     - 7.27
     - 7.27
     - 7.27
   * - Total
     - 34.58
     - 29.50
     - 28.58

The block's own logic is 21.31 mW at the tree stage, 78.0% of b1's 27.31. Synthesis gave 70,374 cells and
a starting utilization of 46.0% (15,507 um2 on the 33,724 um2 core), and put 12,551 flops behind gates
and 3,467 behind none. The clustering unit has 66 gates, whose flops see an enable duty of 0.049.

.. list-table:: Insertion delay at the tree stage, placement estimate, ps
   :header-rows: 1

   * - Corner
     - b1 mean, spread
     - a2 mean, spread
   * - SS
     - 445.1, 83.3
     - 451.9, 82.0
   * - TT
     - 326.2, 62.5
     - 330.7, 61.3
   * - FF
     - 259.0, 51.4
     - 261.8, 49.4

The tree builder inserted 167 latency-balancing delay buffers (b1 140, a1 181), and the spread is b1's
again. The func hold repair inserted 2,716 hold buffers (b1 2,460). After that repair the worst setup
slack on placement estimates was -13.6 ps (TNS -41.4 ps), against +2.9 ps in b1. The worst path is the
one that limited release 1.1, from ``cost_ready`` to a clock gate's enable::

    489.6  489.6   clock network delay (propagated)
    550.0 1039.6 ^ input external delay
     41.4 1081.0 ^ cost_ready (in)
     ...
     42.9 1239.2 ^ _118095_/ENA (ICGx1_ASAP7_75t_R)
    336.6 1336.6   clock network delay (propagated)
    -87.3 1219.3   library setup time
                    -19.9   slack (VIOLATED)

The input delay counts from the port registers' mean clock arrival (489.6 ps). The gate's clock arrives
153 ps earlier than that and its setup time is 87 ps, so the 158 ps of logic from the pin to the enable
does not fit.
