// CU buffer of two 256x128 macros shared by ingest, index assignment and the run unit.
module plt_cu_buffer
  import plt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic write_valid,
  input  logic write_select,
  input  logic [7:0] write_address,
  input  logic [127:0] write_data,

  input  logic index_valid,
  input  logic index_write,
  input  logic index_select,
  input  logic [7:0] index_address,
  input  logic [127:0] index_write_data,
  output logic [127:0] index_read_data,

  input  logic run_valid,
  input  logic run_select,
  input  logic [7:0] run_address,
  output logic run_grant,
  output logic [127:0] run_read_data
);

  logic [1:0] ingest_access;
  logic [1:0] run_access;
  logic [1:0] index_access;
  logic [1:0] macro_enable;
  logic [1:0] macro_write;
  logic [1:0][7:0] macro_address;
  logic [1:0][127:0] macro_write_data;
  logic [1:0][127:0] macro_read_data;

  logic run_fresh;
  logic run_macro;
  logic [127:0] run_hold;
  logic index_fresh;
  logic index_macro;
  logic [127:0] index_hold;

  // PORT ARBITRATION
  // Ingest always wins, then the run unit. The index unit works on the other macro, so it
  // never meets ingest or the run unit on one macro.
  assign run_grant = run_valid & !(write_valid & (write_select == run_select));

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ingest_access[m] = write_valid & (write_select == 1'(m));
      run_access[m] = run_valid & (run_select == 1'(m)) & !ingest_access[m];
      index_access[m] = index_valid & (index_select == 1'(m)) & !ingest_access[m] & !run_access[m];
      macro_enable[m] = ingest_access[m] | run_access[m] | index_access[m];
      macro_write[m] = ingest_access[m] | (index_access[m] & index_write);
      if (ingest_access[m]) begin
        macro_address[m] = write_address;
      end else if (run_access[m]) begin
        macro_address[m] = run_address;
      end else begin
        macro_address[m] = index_address;
      end
      if (ingest_access[m]) begin
        macro_write_data[m] = write_data;
      end else begin
        macro_write_data[m] = index_write_data;
      end
    end
  end

  // MACROS
  for (genvar m = 0; m < 2; m++) begin : g_macro
    plt_sram_256x128 u_sram (
      .clk(clk),
      .enable(macro_enable[m]),
      .write(macro_write[m]),
      .address(macro_address[m]),
      .write_data(macro_write_data[m]),
      .read_data(macro_read_data[m])
    );
  end

  // READ RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      run_fresh <= 1'b0;
      index_fresh <= 1'b0;
    end else begin
      run_fresh <= run_grant;
      index_fresh <= index_valid & !index_write & index_access[index_select];
    end
  end

  always_ff @(posedge clk) begin
    if (run_grant) begin
      run_macro <= run_select;
    end
    if (index_valid) begin
      index_macro <= index_select;
    end
  end

  // Macro outputs change on the next access of either port, so each port keeps its own copy.
  always_ff @(posedge clk) begin
    if (run_fresh) begin
      run_hold <= macro_read_data[run_macro];
    end
    if (index_fresh) begin
      index_hold <= macro_read_data[index_macro];
    end
  end

  assign run_read_data = run_fresh ? macro_read_data[run_macro] : run_hold;
  assign index_read_data = index_fresh ? macro_read_data[index_macro] : index_hold;

endmodule
