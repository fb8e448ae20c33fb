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

Sign-off
--------

``make final`` took 95 minutes from the empty folder (the router converged to 0 markers, and the flavour-
swap stages found nothing to swap at +11.8 ps on extracted wires). ``signoff run --record`` then passed
every check but ``electrical``, and the goals of release 1.2 passed::

    FAIL  electrical   11 of 13 items passed, 153 s
            fail slew/func/SS: 10 pins over; worst place6060/A 0.3275 ns (at most 0.32), place6061/A 0.3274 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst place6060/A 0.3275 ns (at most 0.32), place6061/A 0.3274 ns (at most 0.32)
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL ellsworth_plt (not signed off): 26 passed; failed: electrical

The slew miss stands in ``signoff/pending``. The own scripts and every view passed: check_floorplan (8 of
8), the scan shift simulation (16 chains of 1,001 and 1,002 flops), four-state, flat timing and
``check_targets`` (starting utilization 46.0%, SLVT 8.6%, CU interval 1,674 cycles). The run wrote
``runs/signoff.csv``.

.. list-table:: Before (b1, release 1.1's function) and after (a2), sign-off figures at TT unless named
   :header-rows: 1

   * - Figure
     - b1
     - a2
   * - ``power_mw``
     - 52.44
     - 46.46
   * - Block's own logic (``power_mw - macro_power_mw``)
     - 27.14
     - 21.16 (78.0%)
   * - Clock, sequential, combinational power, mW
     - 10.21, 9.90, 7.02
     - 6.28, 8.38, 6.49
   * - Leakage, mW
     - 1.44
     - 1.43
   * - Insertion delay mean and spread at SS, ps (views' clock summary)
     - 417.5, 78.9
     - 425.0, 89.3
   * - Insertion delay mean and spread at FF, ps
     - 245.4, 44.2
     - 248.3, 51.9
   * - Hold cells
     - 2,655
     - 2,869
   * - Clock gates
     - 447
     - 456
   * - Cell area, um2
     - 12,481
     - 12,400
   * - Wire length, um
     - 472,258
     - 475,568
   * - Setup slack SS, TT, FF (func), ps
     - +10.2, +100.3, +153.1
     - +11.8, +145.7, +196.2
   * - Hold slack SS, TT, FF (func), ps
     - +13.7, +11.8, +5.9
     - +9.2, +10.6, +5.0
   * - Hold slack SS, TT, FF (shift), ps
     - +13.7, +11.8, +5.9
     - +5.9, +7.8, +4.2
   * - Clock slew at TT, ps
     - 50.3
     - 51.7
   * - ``port_skew_ns`` (``clocks`` passed in both)
     - 39.5 ps
     - 51.5 ps

The measures saved 5.98 mW in all, against 5.2 mW estimated: the clock network 3.93 mW, the registers 1.52
and the logic 0.53. b1's insertion delay is from ``make clock-tree`` on sign-off's SPEF, and a2's from the
views' clock summary, which takes the same midpoint of early and late arrival. Insertion
delay and spread did not fall, and the hold cells rose by 214, because the tree builder keeps its depth and its
latency-balancing delay buffers. The port skew figure rose by 12 ps, and it was not compared with its limit in this
run's report beyond the ``clocks`` verdict.
