// Partial counts of one histogram bank: a bin row update every other cycle, and the pass reads.
module plt_histogram_bank (
  input  logic clk,
  input  logic reset,
  input  logic clear,

  input  logic update_valid,
  input  logic [7:0] update_entry,
  input  logic [23:0] write_color,
  input  logic [2:0] write_count,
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

  // LOOK STAGE
  logic look_update;
  logic look_pass;
  logic [7:0] look_entry;
  logic look_touched;

  // FETCH STAGE
  logic fetch_update;
  logic fetch_pass;
  logic fetch_read;
  logic fetch_touched;
  logic [7:0] fetch_entry;

  // WRITE STAGE
  logic write_valid;
  logic write_add;
  logic [7:0] write_entry;
  logic [9:0] write_total;

  // MACRO
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [33:0] sram_write_data;
  logic [33:0] sram_read_data;

  // LOOK STAGE
  // A row holds this CU's count only once this bank has written it. The flag is looked up a cycle
  // ahead of the read, so the macro enable comes from a flop. Updates and pass reads never
  // overlap, so they share the look-up.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      look_update <= 1'b0;
      look_pass <= 1'b0;
    end else begin
      look_update <= update_valid;
      look_pass <= pass_read;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      look_entry <= update_entry;
    end else if (pass_read) begin
      look_entry <= pass_entry;
    end
  end

  assign look_touched = touched[look_entry];

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      touched <= '0;
    end else if (look_update) begin
      touched[look_entry] <= 1'b1;
    end
  end

  // FETCH STAGE
  // A touched row is read, and an untouched one is written later with the item's count alone
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      fetch_update <= 1'b0;
      fetch_pass <= 1'b0;
      fetch_read <= 1'b0;
    end else begin
      fetch_update <= look_update;
      fetch_pass <= look_pass;
      fetch_read <= (look_update | look_pass) & look_touched;
    end
  end

  always_ff @(posedge clk) begin
    if (look_update | look_pass) begin
      fetch_entry <= look_entry;
      fetch_touched <= look_touched;
    end
  end

  // WRITE STAGE
  // The sum is written in the cycle after the read. The item's color and count arrive from the
  // port pipeline in this cycle.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      write_valid <= 1'b0;
      read_touched <= 1'b0;
    end else begin
      write_valid <= fetch_update;
      read_touched <= fetch_pass & fetch_touched;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_update) begin
      write_entry <= fetch_entry;
      write_add <= fetch_touched;
    end
  end

  assign write_total = write_add ? saturate_add(read_count, write_count) : 10'(write_count);

  // MACRO PORT
  assign sram_enable = fetch_read | write_valid;
  assign sram_write = write_valid;
  assign sram_address = write_valid ? write_entry : fetch_entry;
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
  assign busy = look_update | fetch_update | write_valid;

endmodule
