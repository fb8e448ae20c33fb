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

Release 1.1 at commit e2406a9 is the last signed-off release. In run r4 the frozen design gave SIGNOFF
PASS (29 passed) and the ECO SIGNOFF PASS (30 passed), and every own script and view passed.

The tree at head holds release 1.1's function, built as one design from `rtl/`, with four faults at the
ports mended, and the first changes of release 1.2 (power recovery in the clock network and the
registers), which is deferred:

- each CU takes the settings held when its opening beat was accepted at the port;
- a core reset of any length reaches the register side, and no settings copy or status snapshot from
  before it is used after it, so `STATUS` and `ERRORS` reads across a short core reset complete as the
  interface note says;
- the histogram is a color table in flops that counts any 256 colors in at most 512 cycles, so the
  worst-case interval holds for crowded color sets (a red and green grid, the web-safe colors, colors of
  one hash bucket) as for random ones.

Head is **not signed off**, and release 1.2 is not named. Every bench run passes at head, and the workload
gives 1,668 cycles between headers for every worst-case 32x32 CU, crowded sets included (bench
`+test=workload`, commit d38f8ba), and the sign-off goal's interval item passes on it in `signoff run
--only lock,design,bench,goals`, whose other goals need a layout. Run g1 built head's layout from an empty folder: 80,813 cells after
synthesis, 53.5% starting utilization in the frozen outline, no overflow and +0.3 ps of setup at global
route. Its detailed routing left 23,918 markers after a first pass of 67 minutes, three times run p2's
time, stood at 12,240 markers at 70% of its first repair iteration, and was stopped there, so head has no sign-off figure ([runs/g1.rst](runs/g1.rst)).

| Release 1.2 goal | Value | Run b1 (1.1's function) | Run a2 (hashed histogram) | Run g1 (head, tree stage, estimate) |
|---|---|---|---|---|
| `power_mw` | at most 48.4 mW | 52.44 mW | 46.46 mW | 32.35 mW at the tree stage against a2's 28.58 |
| Block's own logic, `power_mw - macro_power_mw` | at most 23.066 mW, 85% of run b1 | 27.14 mW | 21.16 mW | 24.33 mW at the tree stage against a2's 21.31 |

Runs b1 and a2 are sign-off figures. Run g1 stopped before sign-off, and its tree-stage estimate suggests
that head misses both goals by about 2 to 3 mW: against a2 the logic adds 1.5 mW, the tree 0.9, the
macros' clock energy 0.75 and the flops 0.5. Run a2
failed `electrical` on ten pins at 0.3275 ns of slew at SS (`signoff/pending`). Repair now keeps slew 10%
under the limit, which no routed run has judged yet. The targets table below stays release 1.1's.

Runs are described in [runs/README.rst](runs/README.rst), and chip integration in
[doc/integration.rst](doc/integration.rst).

## Targets

The table gives each target against release 1.1's sign-off (run r4, commit e2406a9), not against head.
Its worst setup and hold, power, cell counts, CU interval, ECO goals and own scripts were read from r4.
The per-corner slack, slews and clock arrival are those of run e4, the same ECO, whose worst setup and hold
r4 equals, and were not read again from r4's report.

| Target | Specification | Measured (run r4, release 1.1, commit e2406a9) | Source |
|---|---|---|---|
| Worst-case CU interval | at most 1,700 cycles | 1,674 cycles | bench `+test=workload`, sign-off goal |
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +15.2 ps at SS (`cost_ready` to a clock gate) | sign-off |
| Hold, func | met at every corner, 8 ps uncertainty | +19.5 ps SS, +11.0 ps TT, +7.1 ps FF | sign-off |
| Hold, shift | met at every corner | +19.5 ps SS, +11.0 ps TT, +7.1 ps FF | sign-off |
| APB clock | 200 MHz, asynchronous, 100 ps | met in func at every corner | sign-off |
| Clock slew | at most 60 ps at TT | 57.4 ps | sign-off |
| Data slew | at most 0.32 ns | 0.301 ns at SS | sign-off |
| Port clock arrival | within 5% of the period of the mean | 42.8 ps at SS on `clk` (238 port registers), 8.2 ps on `pclk` | sign-off |
| Outline | 1.3:1 rectangle at 46% starting utilization | 214.38 x 164.70 um, 46.0%, 53.0% after routing | sign-off, `scripts/check_floorplan.py` |
| Keep-out | no cell or M1 to M7 shape in 25 x 25 um at the southwest | nothing inside | `scripts/check_targets.py` |
| Scan | 16 chains balanced to one flop, clock gating throughout | 16 chains of 1,001 and 1,002 flops, shift simulation of the final netlist passes | `scripts/scan_shift_sim.py` |
| SLVT share | at most 25% of cells | 8.7% of 76,546 cells | `scripts/check_targets.py` |
| Cells | 142,000 planned in the limits (first estimate 50,000) | 70,313 after synthesis, 76,546 placed, ten macros | sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches | sign-off |
| Routing | no DRC marker, M1 to M7 for signals | 0 router markers, 0 deck markers beyond stock rules, nothing above M7 | sign-off |
| IR drop | within 2% per rail | 1.45% VDD, 1.21% VSS at 52.5 mW | sign-off |
| DRC, LVS | no error beyond a stock block's | none | sign-off |
| ECO | frozen pins, pin order, outline and placement; no cell moved; at most 166 cells added and 758 nets rerouted | all kept, 0 moved, 133 added, 15 removed, 477 rerouted | sign-off (`frozen`, goals) |

The RTL was frozen at commit fede0ef for release 1.0. Release 1.1 added the `STATUS` palette size, and
head changes the histogram, the reset handshake, the ingest tag and the clustering unit's enables. The
outline that 46% starting utilization gave at the freeze is a die of 214.38 x 164.70 um (35,308 um2)
around a core of 33,724 um2, and head's netlist fills 53.5% of it at the start (run g1). Utilization is defined once in the specification, as the sign-off run reports it.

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
