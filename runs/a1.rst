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

Routing, and why a1 stopped
---------------------------

The first detailed route was killed by the kernel at 50% of its first pass (24.7 GB), since run b1's
sign-off was running beside it. It was started again alone, and stopped in its third pass when CI at
commit 5c7748c failed ``scripts/check_floorplan.py`` on the placed database::

    note: starting utilization 46.3% (target 46%)
    note: die 216.00 x 166.32 um, 1.299:1
    FAIL: pin apb_addr[0] is on the inside edge, not north
    floorplan: 7 passed, 1 failed

``flow/die.tcl`` sizes the die from the synthesized area unless the configuration gives it, and a1's
synthesis had grown from 70,313 to 74,193 cells (starting area 15,485 to 15,887 um2). The pins come from
``flow/pins.txt`` at release 1.1's places, so the larger die left all 327 inside its edge. Release 1.2 must
keep 1.1's outline, so ``flow/config.mk`` now gives ``DIE_AREA`` and ``CORE_AREA`` as 1.1's.

Four syntheses in scratch copies found the growth:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells after synthesis
   * - b1 (release 1.1's RTL)
     - 70,313
   * - divider enables alone
     - 70,664
   * - load ports on ``plt_distance_unit``, tied high everywhere (no change of function)
     - 73,769
   * - a1
     - 74,193
   * - a1 without the load ports (the divider and bin-stage enables kept)
     - 70,374

The growth comes from the ports themselves, not from the enables, so ``plt_distance_unit`` and
``plt_distance_array`` went back to release 1.1's form and the pair units load every cycle again (commit
72c9f4c). That gives up the pair units' 190 flops at a 24% busy share, about 0.2 mW. Run a2 builds that
tree.
