Run g2: head's layout, routed and signed off
============================================

Run g2 builds commit 13a85a7 (head after the documents of run g1) in a fresh clone. Its RTL, constraints
and flow scripts equal those of commit d38f8ba, which run g1 built from an empty folder, and commit
13a85a7 changes only documents, the CI target and ``flow/ci_connect.tcl``. Every stage's key in the
clone matched g1's, so ``make`` reported the stages up to global routing unchanged, and the run went on
from g1's global-route database with ``make final`` (detailed routing on 14 threads, ``ROUTE_CORES=14``).
It then ran ``signoff run --record``, the own scripts and the views. The stages up to global routing are
g1's (``runs/g1.rst``).

Detailed route
--------------

::

   iteration  markers  minutes
   0           23,918    58.2
   1            2,812    87.8
   2            1,638    54.2
   3               36    25.8
   4, 5, 6      8, 8, 0  11.2

The first pass left the same 23,918 markers as g1's on twelve threads, in 58 rather than 61 minutes, so
two more threads gave little. The peak was 36.1 GB. The first repair iteration took g1's markers from
23,918 to 2,812, M2 and M3 holding most of them (eolKeepOut and recheck markers among the pin fields)::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       56     34    392      0     80      0     22      0      3      0      1
    Recheck             29    564    380      0     41      0      1      0      0      0      0
    Short                0     62     66      0     35      0      3      0      0      0      0
    eolKeepOut           0    423     87      0    200      0     15      0      3      0      3

The route ended with 0 markers after seven iterations in 3 h 57 min (47 h 42 min of processor time) and
641,995 um of wire. The color table stayed where the placer had put it, in a strip along the south edge
away from the banks (``runs/g1.rst``). The route converged with it there, so the table was not moved.

ECO
---

The ECO stages time the router's database on extracted wires, one mode per session. In func they read
setup +19.9 ps and hold -1.4 ps. Eighteen scan flops one flavour slower (L to R) took hold to +5.0 ps, and
no cell was made faster. Shift read hold +5.0 ps, and one more flop took it to +5.1 ps.

The func session printed a worst setup slack of -1,214.5 ps after its swaps (TNS -18,483.4 ps), which is
not the database's timing. A separate session that read the written database (``5_route.odb``, with the
19 swaps) and the same SPEF read setup +19.9 ps and hold +5.1 ps, and the sign-off run below agrees. The
figure is likely an artifact of ``replace_cell`` in a session that holds read parasitics, and the stage's
"after" line is therefore not a reliable reading when it swaps flops. That cause was not traced further.

Final stage and sign-off
------------------------

The finishing stage took 7.7 minutes. ``signoff run --record`` gave SIGNOFF FAIL with 26 checks passed and
only ``goals`` failed, on the two release 1.2 power goals. A first sign-off run was stopped ten minutes in,
once ``electrical`` had passed every slew item and failed only because the pending row for run a2's slew
miss no longer had anything under it. The row was removed and the run started again. The two power rows
were then added to ``signoff/pending``::

    FAIL  goals        3 of 5 items passed, 0 s
            fail power_mw: 50.339 (at most 48.4)
            fail own_power_mw: 24.29 (at most 23.066)
    SIGNOFF FAIL ellsworth_plt (not signed off): 26 passed; failed: goals; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The run was made in a clone outside the project folder, where ``lock`` has nothing to compare and reads
N/A. It was not repeated from the project folder.

.. list-table:: Sign-off figures, run a2 (hashed histogram) against g2
   :header-rows: 1

   * - Figure
     - a2
     - g2
   * - Synthesized cells
     - 70,374
     - 80,803
   * - Placed cells, standard-cell area
     - -
     - 87,896, 15,515 um2 (61.8% with the macros)
   * - Setup SS, TT, FF (func)
     - +11.8, +145.7, +196.2 ps
     - +19.9, +147.9, +204.9 ps
   * - Hold SS, TT, FF (func)
     - +9.2, +10.6, +5.0 ps
     - +10.4, +9.4, +5.1 ps
   * - Hold SS, TT, FF (shift)
     - +5.9, +7.8, +4.2 ps
     - +7.1, +8.7, +3.0 ps (FF: ``rst_n`` to its synchronizer)
   * - Worst data slew at SS
     - 0.3275 ns (failed)
     - 0.3113 ns
   * - ``port_skew_ns`` (shift mode, at most 0.5 ns)
     - 51.5 ps
     - 51.8 ps
   * - Port clock arrival, func, ``clk`` at SS (at most 50 ps)
     - -
     - 30.0 ps
   * - Clock slew at TT
     - 51.7 ps
     - 58.1 ps
   * - IR drop VDD, VSS
     - -
     - 1.21%, 1.30%
   * - Power at the workload, own logic
     - 46.46 mW, 21.16 mW
     - 50.34 mW, 24.29 mW

A dash marks a figure that a2's record does not give. The own scripts ran beside the sign-off run on the
same database: ``check_floorplan.py``, ``scan_shift_sim.py`` (16 chains of 1,269 flops), ``four_state_sim.py``
and ``flat_timing.py`` passed, and ``make views-only`` wrote and loaded every view. ``check_targets.py``
failed its utilization item (start 53.5% against 46%, final 61.8%), since it holds the present netlist
to the starting utilization from which the frozen outline was made. Its SLVT (8.1%), keep-out, pin-side and interval items passed.

Open
----

- The release 1.2 power goals are missed by 1.9 mW and 1.2 mW and stand in ``signoff/pending``. The
  power work is deferred.
- ``scripts/check_targets.py`` fails on head's starting utilization, as above.
- The func ECO session's reading after its swaps is wrong for flop swaps (see ECO).
