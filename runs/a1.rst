Run a1: first power recovery attempt
====================================

Run a1 builds the plan of ``runs/b1.rst`` as reviewed (``doc/design_review.rst``, rows P1 to P5): sink
clusters of 20 flops on BUFx4 leaves, and enables on the clustering unit's divider, pair units, pair
pipeline, weighted color and bin counts. It started from an empty build folder in a fresh clone at commit
1cf0ec0. Commit a2864e0, which only adds the release 1.2 goals to the sign-off configuration, was pulled
into the clone before routing, so no stage changed.

At the clock-tree stage
-----------------------

Measured as in run b1: TT, placement parasitics, the workload's activity on the stage's own netlist.

.. list-table:: Power by class at the tree stage (``4_cts.odb``), mW
   :header-rows: 1

   * - Class
     - b1
     - a1
   * - Tree buffers and inverters
     - 7.74
     - 4.59
   * - Flops' clock pins and leaf wires
     - 2.35
     - 1.78
   * - Clock gates
     - 0.25
     - 0.27
   * - Flop internal
     - 9.91
     - 8.23
   * - Logic
     - 7.00
     - 7.31
   * - Hold cells
     - 0.05
     - 0.06
   * - Macros (Liberty, estimate)
     - 7.27
     - 7.27
   * - Total
     - 34.58
     - 29.50

The block's own logic falls from 27.31 to 22.23 mW (81.4%), 5.08 mW in all. Trial x1 (the tree
settings on b1's placement) gave 3.68 mW of that, so the enables gave about 1.4 mW, against 1.5 mW
estimated. Synthesis now puts 12,773 flops behind 457 gates and leaves 3,245 ungated, against 11,507 behind 437
and 4,511 in b1. The clustering unit has 72 gates, whose flops see an enable duty of 0.061, and 1,865 ungated
flops, which are the distance array, the minimum tree and the loop's own registers.

.. list-table:: Insertion delay at the tree stage, placement estimate, ps
   :header-rows: 1

   * - Corner
     - b1 mean, spread
     - a1 mean, spread
   * - SS
     - 445.1, 83.3
     - 475.7, 152.5
   * - TT
     - 326.2, 62.5
     - 348.8, 109.5
   * - FF
     - 259.0, 51.4
     - 276.8, 85.7

The spread grew. Only 93 flops arrive more than 520 ps after the pin at SS. The latest, in
``u_run.pixel_queue``, sit behind a chain of five BUFx12 that the tree builder inserted to balance the
gated nets' latency against the register net (``CTS-0036 inserted 181 delay buffers``, against 140 in b1).
The func hold repair of the tree stage inserted 2,877 hold buffers, against 2,460 in b1. The worst slack on
placement estimates after that repair was +1.6 ps setup and +9.8 ps hold, against +2.9 and +2.3 in b1.

Three trials on a1's placement tried to bring the spread back, and none changed it:

- x5 moved the 373 clock gates that are not split to the centre of their flops. The result was the same
  spread and 29.49 mW, so the change was not kept.
- x6 and x7 added ``-delay_buffer_derate 0.5`` and ``0.0``. The tree builder still inserted the same 181
  delay buffers, and the tree was the same.

Routing
-------

The first detailed route was killed by the kernel at 50% of its first pass (24.7 GB), since run b1's
sign-off was running beside it. It was started again alone.
