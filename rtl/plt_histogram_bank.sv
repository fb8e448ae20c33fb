// Partial counts of one histogram bank: a bin row update every other cycle, and the pass reads.
module plt_histogram_bank (
  input  logic clk,
  input  logic reset,
  input  logic clear,

  input  logic update_valid,
  input  logic [7:0] update_entry,
  input  logic [23:0] update_color,
  input  logic [2:0] update_count,
  output logic busy,

  input  logic pass_read,
  input  logic [7:0] pass_entry,
  output logic read_touched,
  output logic [23:0] read_color,
  output logic [9:0] read_count
);

  function automatic logic [9:0] saturate_add(input logic [9:0] a, input logic [2:0] b);
    logic [10:0] sum;
    sum = 11'(a) + 11'(b);
    return sum[10] ? 10'h3FF : sum[9:0];
  endfunction

  // ROWS OF THIS CU
  logic [255:0] touched;
  logic [7:0] look_entry;
  logic look_touched;

  // WRITE STAGE
  logic write_valid;
  logic write_add;
  logic [7:0] write_entry;
  logic [23:0] write_color;
  logic [2:0] write_count;
  logic [9:0] write_total;

  // MACRO
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [33:0] sram_write_data;
  logic [33:0] sram_read_data;

  // TOUCHED ROWS
  // A row holds this CU's count only once this bank has written it. Updates and pass reads never
  // overlap, so they share one look-up.
  assign look_entry = pass_read ? pass_entry : update_entry;
  assign look_touched = touched[look_entry];

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      touched <= '0;
    end else if (update_valid) begin
      touched[update_entry] <= 1'b1;
    end
  end

  // READ-MODIFY-WRITE
  // A touched row is read in the update cycle and written in the next. An untouched row is written
  // with the item's count alone, without a read.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_add <= look_touched;
      write_entry <= update_entry;
      write_color <= update_color;
      write_count <= update_count;
    end
  end

  assign write_total = write_add ? saturate_add(read_count, write_count) : 10'(write_count);

  // PASS READ
  always_ff @(posedge clk) begin
    if (reset) begin
      read_touched <= 1'b0;
    end else begin
      read_touched <= pass_read & look_touched;
    end
  end

  // MACRO PORT
  assign sram_enable = write_valid | ((update_valid | pass_read) & look_touched);
  assign sram_write = write_valid;
  assign sram_address = write_valid ? write_entry : look_entry;
  assign sram_write_data = {write_total, write_color};

  plt_sram_256x34 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  assign read_color = sram_read_data[23:0];
  assign read_count = sram_read_data[33:24];
  assign busy = write_valid;

endmodule
