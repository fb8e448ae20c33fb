// Count-weighted color sums of the cluster entries, one update or read a cycle.
module plt_accumulator (
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic add_valid,
  input  logic read_valid,
  input  logic [4:0] entry,
  input  logic [23:0] color,
  input  logic [9:0] count,
  output logic read_data_valid,
  output logic [2:0][17:0] read_sum,
  output logic [10:0] read_count,
  output logic [31:0] occupied
);

  // Sums fit 18 bits because the counts of a CU add up to at most 1024 pixels.
  typedef struct packed {
    logic [2:0][17:0] sum;
    logic [10:0] count;
  } totals_t;

  totals_t [31:0] totals;

  logic [31:0] select_fanout;
  logic [4:0] entry_fanout;
  logic add_fanout;
  logic read_fanout;
  logic [2:0][12:0] product_low;
  logic [2:0][12:0] product_high;
  logic [9:0] count_fanout;

  totals_t stored;
  totals_t stored_read;
  logic [31:0] select_read;
  logic [4:0] entry_read;
  logic add_read;
  logic read_read;
  logic forward_read;
  logic [2:0][17:0] product_read;
  logic [9:0] count_read;

  totals_t base;
  totals_t updated;
  totals_t last_updated;

  // INDEX FAN-OUT AND PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    if (reset) begin
      add_fanout <= 1'b0;
      read_fanout <= 1'b0;
    end else begin
      add_fanout <= add_valid;
      read_fanout <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_fanout <= 32'd1 << entry;
    entry_fanout <= entry;
    count_fanout <= count;
    for (int component = 0; component < 3; component++) begin
      product_low[component] <= color[8*component +: 8] * count[4:0];
      product_high[component] <= color[8*component +: 8] * count[9:5];
    end
  end

  // ENTRY READ
  always_comb begin
    stored = '0;
    for (int index = 0; index < 32; index++) begin
      if (select_fanout[index] && occupied[index]) begin
        stored = stored | totals[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      add_read <= 1'b0;
      read_read <= 1'b0;
      forward_read <= 1'b0;
    end else begin
      add_read <= add_fanout;
      read_read <= read_fanout;
      forward_read <= add_read && entry_read == entry_fanout;
    end
  end

  // The entry read here misses the update written at the end of this cycle, so that sum is forwarded.
  always_ff @(posedge clk) begin
    stored_read <= stored;
    select_read <= select_fanout;
    entry_read <= entry_fanout;
    count_read <= count_fanout;
    for (int component = 0; component < 3; component++) begin
      product_read[component] <= 18'(product_low[component]) + (18'(product_high[component]) << 5);
    end
  end

  // UPDATE
  always_comb begin
    base = forward_read ? last_updated : stored_read;
    for (int component = 0; component < 3; component++) begin
      updated.sum[component] = base.sum[component] + product_read[component];
    end
    updated.count = base.count + 11'(count_read);
  end

  always_ff @(posedge clk) begin
    last_updated <= updated;
    for (int index = 0; index < 32; index++) begin
      if (add_read && select_read[index]) begin
        totals[index] <= updated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else if (clear) begin
      occupied <= '0;
    end else if (add_read) begin
      occupied <= occupied | select_read;
    end
  end

  // READ PORT
  assign read_data_valid = read_read;
  assign read_sum = base.sum;
  assign read_count = base.count;

endmodule
