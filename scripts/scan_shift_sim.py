import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
MACROS = ["fakeram_256x128", "fakeram7_256x34", "fakeram7_256x32", "fakeram7_64x28"]
CHAINS = 16
HALF_PERIOD_NS = 5

# The Liberty gives the clock gate as a state table, which yosys cannot turn into logic.
CLOCK_GATE = """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def run(command, folder, check=True):
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL: {error}")
    if check and result.returncode != 0:
        sys.exit(f"FAIL: {command[0]} ended with {result.returncode}\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return result


def write_cell_models(folder, clock_gates):
    cells = []
    for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
        for flavour in ["LVT", "RVT", "SLVT"]:
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"FAIL: expected one {group} {flavour} typical Liberty in {LIBERTY}, found {len(found)}")
            cells.append(f"read_liberty -ignore_miss_func {found[0]}")
    macros = [f"read_liberty -lib {LIBERTY / (macro + '.lib')}" for macro in MACROS]
    writes = ["write_verilog -noattr cells.v", "write_verilog -noattr -blackboxes macros.v"]
    run(["yosys", "-p", "; ".join(cells + macros + writes)], folder)
    with open(folder / "cells.v", "a") as models:
        for name in sorted(clock_gates):
            models.write(CLOCK_GATE.format(name=name))
    return folder / "cells.v", folder / "macros.v"


def read_ports(netlist, top):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        sys.exit(f"FAIL: no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?(\w+)\s*;", body, re.M):
        ports[name] = (direction, int(high or 0) + 1)
    return ports, text


def chain_stimulus(window):
    # Zeros, a single one, zeros, then alternating and walking bits that differ between chains
    rows = [[0] * CHAINS for _ in range(window)]
    rows.append([1] * CHAINS)
    rows += [[0] * CHAINS for _ in range(window)]
    rows += [[(cycle + chain) % 2 for chain in range(CHAINS)] for cycle in range(window)]
    rows += [[int(cycle % (chain + 3) == 0) for chain in range(CHAINS)] for cycle in range(window)]
    rows += [[0] * CHAINS for _ in range(window)]
    return rows


def write_bench(folder, top, ports, cycles):
    values = {"clk": "clk", "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out",
              "rst_n": "1'b1", "presetn": "1'b1"}
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in values:
            connections.append(f".{name}({values[name]})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
    bench = f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clk = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;

  {top} dut ({", ".join(connections)});

  always #{HALF_PERIOD_NS} clk = !clk;

  initial begin
    $readmemh("stimulus.hex", stimulus);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $display("OUT %b", scan_out);
      scan_in = stimulus[cycle];
    end
    $finish;
  end
endmodule
"""
    (folder / "bench.v").write_text(bench)
    return folder / "bench.v"


def check_chain(chain, stimulus, samples, window):
    # Length and polarity from the single one, then every later sample against them
    bits = [row[CHAINS - 1 - chain] for row in samples]
    sent = [row[chain] for row in stimulus]
    if any(bit not in "01" for bit in bits[window:]):
        return None, None, "unknown value at scan_out"
    baseline = bits[window]
    changed = [cycle for cycle in range(window, 2 * window + 1) if bits[cycle] != baseline]
    if len(changed) != 1:
        return None, None, f"{len(changed)} responses to a single one within {window} cycles"
    length = changed[0] - window
    inverting = baseline == "1"
    for cycle in range(length, len(bits)):
        if int(bits[cycle]) != sent[cycle - length] ^ inverting:
            return length, inverting, f"cycle {cycle} gives {bits[cycle]} against the shifted pattern"
    return length, inverting, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", default="ellsworth_plt")
    parser.add_argument("--work", type=pathlib.Path, help="scratch folder, a new temporary one by default")
    args = parser.parse_args()

    folder = args.work or pathlib.Path(tempfile.mkdtemp(prefix="scan_shift_"))
    folder.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist.resolve()
    ports, text = read_ports(netlist, args.top)
    for name in ["clk", "test_mode", "scan_en"]:
        if ports.get(name, ("", 0))[0] != "input":
            sys.exit(f"FAIL: no input {name} on {args.top}")
    if ports.get("scan_in") != ("input", CHAINS) or ports.get("scan_out") != ("output", CHAINS):
        sys.exit(f"FAIL: scan_in and scan_out are not {CHAINS} bits wide")

    # FLOPS
    scan_flops = len(re.findall(r"^\s*SDF\w+\s", text, re.M))
    flops = scan_flops + len(re.findall(r"^\s*DFF\w+\s", text, re.M))
    if scan_flops < CHAINS:
        sys.exit(f"FAIL: {scan_flops} scan flops in {netlist}")
    window = 2 * math.ceil(scan_flops / CHAINS) + 8
    print(f"{flops} flops, {scan_flops} of them scan flops, responses read within {window} cycles")

    # SIMULATION
    clock_gates = set(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s", text, re.M))
    cells, macros = write_cell_models(folder, clock_gates)
    stimulus = chain_stimulus(window)
    lines = ["".join(str(bit) for bit in reversed(row)) for row in stimulus]
    (folder / "stimulus.hex").write_text("\n".join(f"{int(line, 2):04x}" for line in lines) + "\n")
    bench = write_bench(folder, args.top, ports, len(stimulus))
    sources = [str(path) for path in [bench, cells, macros, netlist]]
    run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
         "scan_shift_bench", "-Mdir", "build", "-o", "shift"] + sources, folder)
    output = run([str(folder / "build/shift")], folder).stdout
    samples = [line[4:] for line in output.splitlines() if line.startswith("OUT ")]
    if len(samples) != len(stimulus):
        sys.exit(f"FAIL: {len(samples)} samples for {len(stimulus)} cycles")

    # CHAINS
    failed = False
    lengths = []
    for chain in range(CHAINS):
        length, inverting, fault = check_chain(chain, stimulus, samples, window)
        polarity = "-" if inverting is None else ("yes" if inverting else "no")
        verdict = "FAIL " + fault if fault else "PASS"
        print(f"chain {chain:2}  length {length if length is not None else '-':>5}  inverting {polarity:3}  {verdict}")
        failed = failed or bool(fault)
        if length is not None:
            lengths.append(length)

    if len(lengths) == CHAINS:
        balanced = max(lengths) - min(lengths) <= 1
        print(f"lengths {min(lengths)} to {max(lengths)}: {'PASS' if balanced else 'FAIL'}")
        covered = sum(lengths) == flops
        print(f"{sum(lengths)} flops in chains of {flops}: {'PASS' if covered else 'FAIL'}")
        failed = failed or not balanced or not covered
    print("scan shift: FAIL" if failed else "scan shift: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
