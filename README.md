# Ellsworth-PLT

Ellsworth-PLT is the palette encoder of an HEVC screen-content encoder core. For every 16x16 and 32x32
candidate CU it counts the colors in a table of up to 256 bins, derives a palette of up to 32 colors, maps
each pixel to a palette entry or to a quantized escape, codes the index map as copy-above and index runs, and sends the
record to the entropy coder and an estimated bit cost to mode decision. This repository holds the block
`ellsworth_plt`, taken as one flat ASAP7 block at 1.0 GHz with ten fakeram macros: RTL, testbench, Python
model, constraints, the Tcl flow and the sign-off configuration.

![Routed layout](runs/layout.png)

## Releases

Each release is named by its commit and is rebuilt from a clone of that commit with an empty build folder.

| Release | Commit | Content | Rebuilt by |
|---|---|---|---|
| 1.0 | 6ac3841 | the first signed-off layout (run p4) | `make signoff` |
| 1.0.1 | f3d88d1 | release 1.0's layout with corrected hand-off views: the abstract leaves the monitor keep-out open, each SDC stands alone, the pins are fixed by a pin file and one SPEF serves every corner (run r1) | `make signoff`, whose `make start` rebuilds the layout from commit 6ac3841 into `build/start` (4 h 16 min in run r1) |
| 1.1 | e2406a9 | release 1.0.1's function with the palette size K of the last record in `STATUS` (bits 22:17), added as an ECO on the frozen design (run r4) | `make signoff`, which builds the frozen design and the ECO on it and signs both off (2 h 41 min in run r4) |

Release 1.1 at commit e2406a9 is the last release that gave SIGNOFF PASS. In run r4 the frozen design
gave SIGNOFF PASS (29 passed) and the ECO SIGNOFF PASS (30 passed), and every own script and view passed.
Its ECO scripts, patch and sign-off configuration stay in `eco/` and run at that commit.

The tree at head holds release 1.1's function, built as one design from `rtl/`, with four faults at the
ports mended:

- each CU takes the settings held when its opening beat was accepted at the port;
- a core reset of any length reaches the register side, and no settings copy or status snapshot from
  before it is used after it, so `STATUS` and `ERRORS` reads across a short core reset complete as the
  interface note says;
- the histogram is a color table in flops that counts any 256 colors in at most 512 cycles, so the
  worst-case interval holds for crowded color sets (a red and green grid, the web-safe colors, colors of
  one hash bucket) as for random ones.

Run g2 laid head out (commit 13a85a7, whose RTL, constraints and flow equal those of d38f8ba, built from
an empty folder up to global routing in run g1) and routed it to 0 markers in 3 h 57 min
([runs/g2.rst](runs/g2.rst)). Its sign-off run passed 26 checks and failed only `goals`, on the two
release 1.2 power goals below, so it gave SIGNOFF FAIL and head is **not signed off**. Both goals now
stand in `signoff/pending`, and a later `--only bench,power,goals` run marked them open. A full run with
that pending list was not repeated. The own scripts and views passed, except the starting-utilization item of `scripts/check_targets.py`
(53.5% against the 46% from which the frozen outline was made), listed below.

| Release 1.2 goal | Value | Run a2 (hashed histogram) | Run g2 (head) |
|---|---|---|---|
| `power_mw` | at most 48.4 mW | 46.46 mW | 50.34 mW |
| Block's own logic, `power_mw - macro_power_mw` | at most 23.066 mW, 85% of run b1 | 21.16 mW | 24.29 mW |

The color table added 3.9 mW over run a2. The release 1.2 power work is deferred until the port mends are
signed off, so these goals have had no attempt on head's design.

Runs are described in [runs/README.rst](runs/README.rst), and chip integration in
[doc/integration.rst](doc/integration.rst).

## Targets

The table gives each target against head's sign-off run (run g2).

| Target | Specification | Measured (run g2) | Source |
|---|---|---|---|
| Worst-case CU interval | at most 1,700 cycles | 1,668 cycles | bench `+test=workload`, sign-off goal |
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +19.9 ps at SS (`u_cluster.read_entry[0]` to `u_cluster.u_accumulator.stored_read[45]`), +147.9 ps TT, +204.9 ps FF | sign-off |
| Hold, func | met at every corner, 8 ps uncertainty | +10.4 ps SS, +9.4 ps TT, +5.1 ps FF | sign-off |
| Hold, shift | met at every corner | +7.1 ps SS, +8.7 ps TT, +3.0 ps FF | sign-off |
| APB clock | 200 MHz, asynchronous, 100 ps | met in func at every corner | sign-off |
| Clock slew | at most 60 ps at TT | 58.1 ps | sign-off |
| Data slew | at most 0.32 ns | 0.311 ns at SS | sign-off |
| Port clock arrival | within 5% of the period of the mean | 30.0 ps at SS on `clk` (239 port registers), 7.6 ps on `pclk` | sign-off |
| Outline | 1.3:1 rectangle at 46% starting utilization, fixed at RTL freeze | 214.38 x 164.70 um as frozen; head's netlist starts at 53.5% and ends at 61.8% | sign-off goal, `scripts/check_floorplan.py`, `scripts/check_targets.py` (fails on the 53.5%) |
| Keep-out | no cell or M1 to M7 shape in 25 x 25 um at the southwest | nothing inside | `scripts/check_targets.py` |
| Scan | 16 chains balanced to one flop, clock gating throughout | 16 chains of 1,269 flops (20,304), shift simulation of the final netlist passes | `scripts/scan_shift_sim.py` |
| SLVT share | at most 25% of cells | 8.1% of 87,896 cells | `scripts/check_targets.py` |
| Cells | 142,000 planned in the limits (first estimate 50,000) | 80,803 after synthesis (76,525 without buffers and ties), 87,896 placed, ten macros | sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | sign-off |
| Routing | no DRC marker, M1 to M7 for signals | 0 router markers, 0 deck markers beyond stock rules, nothing above M7 | sign-off |
| IR drop | within 2% per rail | 1.21% VDD, 1.30% VSS at 50.3 mW | sign-off |
| DRC, LVS | no error beyond a stock block's | none | sign-off |
| Power, release 1.2 goals | 48.4 mW, 23.066 mW own logic | 50.34 mW, 24.29 mW (missed, pending) | sign-off goals |

The RTL was frozen at commit fede0ef for release 1.0. Release 1.1 added the `STATUS` palette size, and
head changes the histogram, the reset handshake, the ingest tag and the clustering unit's enables. The
outline that 46% starting utilization gave at the freeze is a die of 214.38 x 164.70 um (35,308 um2)
around a core of 33,724 um2. Utilization is defined once in the specification, as the sign-off run
reports it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/plt_pkg.sv` first |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of the bench vectors |
| `tests/` | model unit tests and the generated vectors in `tests/cases/` |
| `constraints/` | SDC for the functional (`func`) and scan shift (`shift`) modes, in ps and fF |
| `flow/` | ORFS configuration and the project's Tcl for each stage |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state simulation, flat timing, targets |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/` | release 1.1's ECO scripts, patch and sign-off configuration, which run only at commit e2406a9 (`eco/README.rst`); neither the flow nor CI uses them |

## Tools

The flow needs Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the `signoff` command, which is
the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block off.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ellsworth_plt.toml --only lock,design,bench,coverage,mutants` and the
model's unit tests in `tests/`, then the flow through detailed placement, and `signoff run --early` and
`scripts/check_floorplan.py` on the placed database after the finishing stage's `global_connect`
(`flow/ci_connect.tcl`). Global placement leaves its timing buffers unlegalized, some of them inside the
keep-out, and repair adds cells whose supplies join at that step, so the checks read the detailed placement.

Each stage of the flow has its own target and runs again only when the content of its inputs changes:

    make synth floorplan place cts shift_hold grt route eco final
    make signoff        # sign-off, the own checks and the views on the final database
    make views          # the hand-off views from the final database, each loaded back by its tool

`make signoff` runs `signoff run signoff/ellsworth_plt.toml` on the database that `make final` builds in
`build/results/asap7/ellsworth_plt/base/`, then the own checks below and `make views-only` on that
database. Make fails when any of them fails.

`shift_hold` is a session of its own after the clock tree that times the scan shift mode as sign-off does
and repairs its hold, since the flow's other stages time only the functional mode. `eco` times the routed
database in each mode on extracted wires and mends the last misses by threshold flavour, which keeps the
routing valid. Detailed routing runs on 14 threads (`ROUTE_CORES`), the other stages on 8 (`NUM_CORES`)
and the sign-off run on 14 (`SIGNOFF_CORES`). A stage's thread count is part of its key, so changing it
runs the stage again. Detailed routing of head's layout peaks at about 36 GB and took 3 h 57 min in run g2,
and `make final` from an empty build folder takes about five hours.

Three analysis targets read any stage's database and write tables for a run record under
`build/analysis/`. They are not checks. `make clock-tree TREE_ODB=...` walks the `clk` tree at SS, TT and
FF (levels, tree cells, insertion delay and spread, the gates' own delay), with `TREE_SPEF=.../CORNER.spef`
for a routed database. `make power-split SPLIT_ODB=... SPLIT_ACTIVITY=...` splits the TT power by class
and unit, with the activity that the sign-off power step writes for that database's netlist
(`signoff run ... --only power -D stage=4_cts` writes it for the tree stage, then stops because no net is
routed). `scripts/gating_table.py NETLIST ACTIVITY` lists each clock gate with its flops and enable duty.

The bench can also be run on its own through `signoff run signoff/ellsworth_plt.toml --only bench`. The
vectors are regenerated with `python3 model/gen_cases.py`, and `python3 model/plt_model.py --check`
compares them with the model.

## Own checks

`make signoff` runs these after the sign-off command, on the final database, its netlist and `rtl/`. Each
was seen to fail once on a bad input (doc/checks.rst):

- `scripts/check_floorplan.py`: the die against the frozen outline (the netlist's starting utilization is
  reported), pin sides, macro places and the keep-out;
- `scripts/scan_shift_sim.py`: shifts patterns through all 16 chains of the netlist in Verilator;
- `scripts/four_state_sim.py`: an Icarus run of the RTL in which no control output is unknown after reset;
- `scripts/flat_timing.py`: the block is flat, with one level. The script states that there is one level
  and which netlist and module it joined, since there is no hierarchy of hardened blocks to time across;
- `scripts/check_targets.py`: utilization (as the specification defines it, from `scripts/utilization.py`),
  the SLVT share, the keep-out, pin sides and the CU interval from the sustained workload;
- `flow/views/load_*.tcl`, run by `make views`: the LEF abstract, the netlists, the Liberty models and the
  SDC files each load in the tool that uses them and match the database, or for the SDC files the port
  summary made from `constraints/`.

The lock check of `signoff run` compares the project's copy of the specification's limits with their
source folder beside the checkout; from a checkout elsewhere it has nothing to compare and reads N/A.
