# Ellsworth-PLT

Ellsworth-PLT is the palette encoder of an HEVC screen-content encoder core. For every 16x16 and 32x32
candidate CU it derives a palette of up to 32 colors from a hashed color histogram, maps each pixel to a
palette entry or to a quantized escape, codes the index map as copy-above and index runs, and sends the
record to the entropy coder and an estimated bit cost to mode decision. This repository holds the block
`ellsworth_plt`, taken as one flat ASAP7 block at 1.0 GHz with ten fakeram macros: RTL, testbench, Python
model, constraints, the Tcl flow and the sign-off configuration.

![Placed layout](runs/layout.png)

The block is **not signed off yet**. The table gives each target against the latest measured figure, with
the run that made it. Runs are described in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Worst-case CU interval | at most 1,700 cycles | 1,674 cycles | bench `+test=workload`, commit 1902a5e |
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +3.2 ps after the clock tree (flow estimate) | p1 |
| Hold | met at FF, 8 ps uncertainty | +9.0 ps after the clock tree (flow estimate) | p1 |
| APB clock | 200 MHz, asynchronous, 100 ps | met after the clock tree (flow estimate) | p1 |
| Outline | 1.3:1 rectangle at 46% starting utilization | 214.38 x 164.70 um, 46.05% | p1 |
| Keep-out | no cell or M1 to M7 shape in 25 x 25 um at the southwest | nothing inside after global placement | `scripts/check_floorplan.py` in CI, commit 7d2bc42 |
| Scan | 16 chains balanced to one flop, clock gating throughout | 16 chains of 1,000 and 1,001 flops, shift simulation passes, 397 clock gates | p1 |
| SLVT share | at most 25% of cells | 13.1% after synthesis | p1 |
| Cells | about 71,000 planned (first estimate 50,000) | 70,734 after synthesis, ten macros | p1 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | `signoff --only mutants`, commit 1902a5e |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches | `signoff --only coverage`, commit 1902a5e |
| Routing | no DRC marker, M1 to M7 for signals | detailed routing not finished | p1 |
| IR drop | within 2% per rail | not measured yet | |
| DRC, LVS | no error beyond a stock block's | not run yet | |

The RTL is frozen as it stands at commit fede0ef. The outline that 46% starting utilization gives is a
die of 214.38 x 164.70 um (35,308 um2) around a core of 33,724 um2.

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
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the `signoff` command, which is
the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block off.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ellsworth_plt.toml --only lock,design,bench,coverage,mutants`, the model's unit
tests, the flow through global placement, `signoff run --early` on the placed database and
`scripts/check_floorplan.py`.

Each stage of the flow has its own target and runs again only when the content of its inputs changes:

    make synth floorplan place cts grt route final
    make signoff        # everything to GDS, then the sign-off run and the own checks

Detailed routing runs on 12 threads (`ROUTE_CORES`), the other stages on 8 (`NUM_CORES`) and the sign-off
run on 14 (`SIGNOFF_CORES`). A stage's thread count is part of its key, so changing it runs the stage again.
Detailed routing peaks at about 24 GB.

The bench can also be run on its own through `signoff run signoff/ellsworth_plt.toml --only bench`. The
vectors are regenerated with `python3 model/gen_cases.py`, and `python3 model/plt_model.py --check`
compares them with the model.
