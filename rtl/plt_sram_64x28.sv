// Single-port 64x28 SRAM behind a clock gate driven by its chip enable.
module plt_sram_64x28 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic ram_clk;

  // The macro is outside every scan chain, so its gate needs no test enable.
  plt_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(1'b0),
    .gated_clk(ram_clk)
  );

  fakeram7_64x28 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
