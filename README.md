# Ellsworth-PLT

Ellsworth-PLT is the palette encoder of an HEVC screen-content encoder core. For every 16x16 and 32x32
candidate CU it derives a palette of up to 32 colors from a hashed color histogram, maps each pixel to a
palette entry or to a quantized escape, codes the index map as copy-above and index runs, and sends the
record to the entropy coder and an estimated bit cost to mode decision. This repository holds the block
`ellsworth_plt`, taken as one flat ASAP7 block at 1.0 GHz with ten fakeram macros: RTL, testbench, Python
model, constraints, the Tcl flow and the sign-off configuration.

![Routed layout](runs/layout.png)

Release 1.0.1 is **signed off** at commit f3d88d1. Its layout is release 1.0's (commit 6ac3841, run p4),
rebuilt by make from that commit's own files into an empty build folder, and its hand-off views are
corrected: the abstract leaves the monitor keep-out open, each SDC stands alone, the pins are fixed by a
pin file, and one SPEF serves every corner. In a fresh clone whose build folder started empty, `make
start` rebuilt the layout in 4 h 16 min, and `make signoff` at commit f3d88d1 then reused it and gave
SIGNOFF PASS, with the project's own scripts and views passing (run r1). Runs are described in
[runs/README.rst](runs/README.rst), and chip integration in [doc/integration.rst](doc/integration.rst).

Release 1.1 is **signed off** at commit e2406a9. It adds the palette size K of the last record to `STATUS` (bits 22:17) as an ECO on the frozen design. The tree holds the frozen design, release 1.0.1's RTL, bench, model and cases, and `make final` builds its layout from them. The change to those files is the patch `eco/status_palette_size.patch`, which make applies to a copy under the build folder, and the ECO is a chain of scripts on the frozen final database with its own sign-off configuration, `signoff/ellsworth_plt_eco.toml`. The release check (run r4) was `make signoff` in a fresh clone at e2406a9 with an empty build folder, in one run of 2 h 41 min: the frozen design gave SIGNOFF PASS (29 passed) and the ECO SIGNOFF PASS (30 passed), with the frozen pins, outline and placement kept, 133 cells added, 15 removed, none moved and 477 of 75,845 nets routed again, and every own script and view passing. The ECO routes the same wires from run to run (runs e5, e5b and r4 gave the same router markers; e5 and e5b equal wire files), and its merge check fails on any rule marker that is not at a check tile's edge. The table gives each target against run r4's ECO sign-off: its worst setup and hold, power, cell counts, CU interval, ECO goals and own scripts were read from r4; the per-corner slack, slews and clock arrival are run e4's (the same ECO, whose worst setup and hold r4 equals) and were not read again from r4's report.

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

The RTL of release 1.0 was frozen at commit fede0ef, and the release 1.1 patch changes it only for the
STATUS palette size. The outline that 46% starting utilization gives is a die of 214.38 x 164.70 um (35,308 um2) around
a core of 33,724 um2. Utilization is defined once in the specification, as the sign-off run reports it.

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
| `eco/` | the release 1.1 change: its patch, the netlist comparison and the ECO scripts |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the `signoff` command, which is
the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block off.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ellsworth_plt.toml --only lock,design,bench,coverage,mutants`, applies the
ECO patch to a copy and runs `signoff run signoff/ellsworth_plt_eco.toml --only lock,design,bench` on it,
runs the model's unit tests on the tree and on the copy, and then the flow through global placement,
`signoff run --early` on the placed database and `scripts/check_floorplan.py`.

Each stage of the flow has its own target and runs again only when the content of its inputs changes:

    make synth floorplan place cts shift_hold grt route eco final   # the frozen design, from the tree
    make eco-source     # the tree copied to build/eco/source with eco/status_palette_size.patch applied
    make change         # the ECO on the frozen final database, in the flow variant eco
    make signoff        # both sign-off runs, then the own checks and the views on the ECO's database
    make views          # the hand-off views from the ECO's database, each loaded back by its tool

`shift_hold` is a session of its own after the clock tree that times the scan shift mode as sign-off does
and repairs its hold, since the flow's other stages time only the functional mode. `eco` times the routed
database in each mode on extracted wires and mends the last misses by threshold flavour, which keeps the
routing valid. Detailed routing runs on 12 threads (`ROUTE_CORES`), the other stages on 8 (`NUM_CORES`)
and the sign-off run on 14 (`SIGNOFF_CORES`). A stage's thread count is part of its key, so changing it
runs the stage again. Detailed routing of the full layout peaks at about 32 GB and took 79 minutes in run r2
and 3 h 19 min in run r1, which shared the machine with other runs.

The ECO runs as stages of its own. `change_synth` synthesizes the patched copy. `change_plan` compares that
netlist with the frozen one (`eco/cones.py`) and lists the registers and cells to build. `change_place`
builds them on the frozen final database, stitches the new flops into the scan chains, places them with
every frozen cell locked and adds hold cells to new scan links for shift (`eco/palette_size.tcl`).
`change_hold` times the functional mode in a session of its own and puts hold cells in front of new data
and scan inputs (`eco/func_hold.tcl`). The detailed router sweeps the whole block in its first passes
however few nets it routes, so `change_wires` routes the changed nets on a copy cut down to the region of
the change, with the wires there held fixed (`eco/route_nets.tcl`). `change_check` runs the router's rule
check on the frozen layout over the same region and requires it to read no marker (`eco/start_check.tcl`):
the check runs in two tilings and leaves out the false markers at its tiles' edges, as sign-off does.
`change_route` builds the new wires in the full layout and checks them there (`eco/route_merge.tcl`); every
net of a marker that counts is routed again on a cut-down copy of the merged layout, up to three rounds,
and a marker left after the third stops make. The flavour-swap and finishing stages then run as in the full
flow. Each step writes its lists in an order that the database's names fix, so two runs from the same
frozen database give the same wires. A patch that no longer applies stops make.

`make signoff` signs off the frozen design (`signoff/ellsworth_plt.toml`) beside the ECO's build, on 3
cores (`FROZEN_SIGNOFF_CORES`), then the ECO (`signoff/ellsworth_plt_eco.toml`), whose `[frozen]` table
holds the pins, pin order, outline and placement of the frozen design. Both runs record their rows in
`runs/signoff.csv`.

The bench can also be run on its own through `signoff run signoff/ellsworth_plt.toml --only bench`. The
vectors are regenerated with `python3 model/gen_cases.py`, and `python3 model/plt_model.py --check`
compares them with the model.

## Own checks

`make signoff` runs these after the sign-off command, on the final database and netlist; each was seen to
fail once on a bad input (doc/checks.rst):

- `scripts/check_floorplan.py`: outline, pin sides, macro places and the keep-out;
- `scripts/scan_shift_sim.py`: shifts patterns through all 16 chains of the netlist in Verilator;
- `scripts/four_state_sim.py`: an Icarus run in which no control output is unknown after reset;
- `scripts/flat_timing.py`: the block is flat, with one level. The script states that there is one level
  and which netlist and module it joined, since there is no hierarchy of hardened blocks to time across;
- `scripts/check_targets.py`: utilization (as the specification defines it, from `scripts/utilization.py`),
  the SLVT share, the keep-out, pin sides and the CU interval from the sustained workload;
- `flow/views/load_*.tcl`, run by `make views`: the LEF abstract, the netlists, the Liberty models and the
  SDC files each load in the tool that uses them and match the database, or for the SDC files the port
  summary made from `constraints/`.

The lock check of `signoff run` compares the project's copy of the specification's limits with their
source folder beside the checkout; from a checkout elsewhere it has nothing to compare and reads N/A.
