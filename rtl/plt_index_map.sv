// Ping-pong index map of two 256x32 macros, one written by index assignment and one read by the run unit.
module plt_index_map (
  input  logic clk,
  input  logic reset,
  input  logic write_valid,
  input  logic write_select,
  input  logic [7:0] write_address,
  input  logic [31:0] write_data,
  input  logic read_valid,
  input  logic read_select,
  input  logic [7:0] read_address,
  output logic [31:0] read_data
);

  logic [1:0] enable;
  logic [1:0] write;
  logic [1:0][7:0] address;
  logic [1:0][31:0] macro_data;
  logic last_select;

  // MACRO PORTS
  // The two ports never address one macro in the same cycle, so each macro takes whichever asks.
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      write[macro] = write_valid && write_select == macro[0];
      enable[macro] = write[macro] || (read_valid && read_select == macro[0]);
      address[macro] = write[macro] ? write_address : read_address;
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    plt_sram_256x32 u_sram (
      .clk(clk),
      .enable(enable[macro]),
      .write(write[macro]),
      .address(address[macro]),
      .write_data(write_data),
      .read_data(macro_data[macro])
    );
  end

  // READ DATA
  // The macro holds its output until its next access, and the write port never touches the macro
  // being read, so the last read's macro selects the data.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_select <= 1'b0;
    end else if (read_valid) begin
      last_select <= read_select;
    end
  end

  assign read_data = macro_data[last_select];

endmodule
