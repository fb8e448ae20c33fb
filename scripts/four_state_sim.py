import argparse
import pathlib
import re
import sys
import tempfile

from scan_shift_sim import FLOW_HOME, MACROS, run, write_cell_models

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONTROL = {"clk": ["pix_ready", "ec_valid", "ec_last", "cost_valid"], "pclk": ["apb_ready", "apb_slverr"]}
DATA = {"clk": ["ec_data", "cost_data", "scan_out"], "pclk": ["apb_rdata"]}
HALF_PERIOD_PS = {"clk": 500, "pclk": 2500}
RESET_CYCLES = 40
RUN_CYCLES = 400

# Two synchronizer flops, then the registers behind them take the reset at the third rising edge.
FIRST_CHECKED = 3

BENCH = """`timescale 1ps/1ps
module four_state_bench;
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  wire pix_ready;
  wire ec_valid;
  wire [63:0] ec_data;
  wire ec_last;
  wire cost_valid;
  wire [31:0] cost_data;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [15:0] scan_out;
  integer clk_cycle = 0;
  integer pclk_cycle = 0;

  ellsworth_plt dut (
    .clk(clk), .rst_n(rst_n),
    .pix_valid(1'b0), .pix_ready(pix_ready), .pix_data(96'd0), .pix_first(1'b0), .pix_cu_size(1'b0),
    .pix_qp(6'd0), .pix_slice_start(1'b0),
    .ec_valid(ec_valid), .ec_ready(1'b0), .ec_data(ec_data), .ec_last(ec_last),
    .cost_valid(cost_valid), .cost_ready(1'b0), .cost_data(cost_data),
    .pclk(pclk), .presetn(presetn), .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_addr(12'd0),
    .apb_wdata(32'd0), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #{clk_half} clk = !clk;

  // The register-bus clock starts late, so that its edges never meet those of the core clock.
  initial begin
    #{pclk_offset};
    forever #{pclk_half} pclk = !pclk;
  end

  always @(negedge clk) begin
    clk_cycle = clk_cycle + 1;
    $display("clk %0d %b %b %b %b %b %b %b", clk_cycle, pix_ready, ec_valid, ec_last, cost_valid, ec_data, cost_data,
             scan_out);
  end

  always @(negedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
    $display("pclk %0d %b %b %b", pclk_cycle, apb_ready, apb_slverr, apb_rdata);
  end

  initial begin
    repeat ({reset_cycles}) @(posedge clk);
    #1 rst_n = 1'b1;
    presetn = 1'b1;
    $display("released after clk cycle {reset_cycles}");
    repeat ({run_cycles}) @(posedge clk);
    $display("done");
    #1 $finish;
  end
endmodule
"""


def macro_models(folder):
    # The 64x28 kit view is an empty stub, so the project's own model replaces it.
    models = []
    for macro in MACROS[:3]:
        text = (FLOW_HOME / "platforms/asap7/verilog" / f"{macro}.v").read_text()
        # The kit model ORs new data into the old word.
        corrected = text.replace("(wd_in) | (mem[addr_in])", "(wd_in)")
        if corrected == text:
            sys.exit(f"FAIL: the write of the kit model {macro} is not the expected one")

        # Icarus rejects the edge-sensitive path of the specify block, which holds only zero delays.
        corrected = re.sub(r"^\s*specify\b.*?endspecify", "", corrected, flags=re.M | re.S)
        (folder / f"{macro}.v").write_text(corrected)
        models.append(folder / f"{macro}.v")
    return models + [ROOT / "models/fakeram7_64x28.v"]


def convert(folder, sources, models):
    text = "".join(path.read_text() for path in sources)
    kit = sorted(set(re.findall(r"\b\w+_ASAP7_75t_[A-Z]+\b", text)) | set(MACROS))
    options = " ".join(f"--blackboxed-module {name}" for name in kit)
    files = " ".join(str(path) for path in sources + models)
    script = f"read_slang {files} --top ellsworth_plt {options}; bwmuxmap; write_verilog -noattr rtl.v"
    run(["yosys", "-p", script], folder)
    return folder / "rtl.v"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=pathlib.Path, help="scratch folder, a new temporary one by default")
    args = parser.parse_args()

    folder = args.work or pathlib.Path(tempfile.mkdtemp(prefix="four_state_"))
    folder.mkdir(parents=True, exist_ok=True)
    package = args.rtl.resolve() / "plt_pkg.sv"
    sources = [package] + sorted(path for path in args.rtl.resolve().glob("*.sv") if path != package)
    cells, _ = write_cell_models(folder, ["ICGx1_ASAP7_75t_R"])
    models = macro_models(folder)
    bench = folder / "bench.sv"
    bench.write_text(BENCH.format(clk_half=HALF_PERIOD_PS["clk"], pclk_half=HALF_PERIOD_PS["pclk"], pclk_offset=130,
                                  reset_cycles=RESET_CYCLES, run_cycles=RUN_CYCLES))

    # COMPILE
    command = ["iverilog", "-g2012", "-o", "four_state.vvp", "-s", "four_state_bench"]
    command += [str(path) for path in [bench, cells] + models]
    direct = run(command + [str(path) for path in sources], folder, check=False)
    if direct.returncode != 0:
        print("Icarus does not parse the RTL, so it is converted with yosys read_slang first")
        run(command + [str(convert(folder, sources, [cells] + models))], folder)

    # SIMULATION
    output = run(["vvp", "-n", "four_state.vvp"], folder).stdout
    samples = {"clk": [], "pclk": []}
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] in samples:
            samples[fields[0]].append(fields[2:])
    if "done" not in output.splitlines():
        sys.exit(f"FAIL: the simulation ended after {len(samples['clk'])} core cycles")
    print(f"resets held for {RESET_CYCLES} core cycles, released, then {RUN_CYCLES} cycles")

    # OUTPUTS
    failed = False
    for clock, names in CONTROL.items():
        for index, name in enumerate(names):
            values = [sample[index] for sample in samples[clock]]
            unknown = max((cycle for cycle, value in enumerate(values, 1) if value not in "01"), default=0)
            verdict = f"FAIL, unknown at {clock} cycle {unknown}" if unknown >= FIRST_CHECKED else "PASS"
            print(f"{name:11} known from {clock} cycle {unknown + 1}, checked from cycle {FIRST_CHECKED}: {verdict}")
            failed = failed or unknown >= FIRST_CHECKED
    for clock, names in DATA.items():
        for index, name in enumerate(names, len(CONTROL[clock])):
            last = samples[clock][-1][index]
            unknown = sum(bit not in "01" for bit in last)
            print(f"{name:11} {unknown} of {len(last)} bits unknown at {clock} cycle {len(samples[clock])}")
    print("four-state: FAIL" if failed else "four-state: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
