// Count-weighted color sums of the cluster entries, one update or read a cycle.
module plt_accumulator (
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic add_valid,
  input  logic read_valid,
  input  logic [4:0] entry,
  input  logic [2:0][17:0] product,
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

  logic [31:0] select;
  totals_t stored;
  totals_t stored_read;
  totals_t addend;
  logic [31:0] select_read;
  logic [4:0] entry_read;
  logic add_read;
  logic read_read;
  logic forward_read;

  logic [2:0][17:0] stored_sum;
  logic [2:0][17:0] forward_sum;
  logic [10:0] stored_count;
  logic [10:0] forward_count;
  totals_t from_stored;
  totals_t from_forward;
  totals_t updated;
  totals_t last_updated;
  totals_t current;

  // INDEX FAN-OUT AND ENTRY READ
  assign select = 32'd1 << entry;

  always_comb begin
    stored = '0;
    for (int index = 0; index < 32; index++) begin
      if (select[index] && occupied[index]) begin
        stored = stored | totals[index];
      end
    end
  end

  // The entry read here misses the update written at the end of this cycle, so that sum is forwarded.
  always_ff @(posedge clk) begin
    if (reset) begin
      add_read <= 1'b0;
      read_read <= 1'b0;
      forward_read <= 1'b0;
    end else begin
      add_read <= add_valid;
      read_read <= read_valid;
      forward_read <= add_read && entry_read == entry;
    end
  end

  always_ff @(posedge clk) begin
    stored_read <= stored;
    select_read <= select;
    entry_read <= entry;
    addend <= {product, 11'(count)};
  end

  // UPDATE
  // Both sums are formed and the forward bit picks one, so it stays off the carry chains.
  for (genvar component = 0; component < 3; component++) begin : component_sum
    assign stored_sum[component] = stored_read.sum[component] + addend.sum[component];
    assign forward_sum[component] = last_updated.sum[component] + addend.sum[component];
  end

  assign stored_count = stored_read.count + addend.count;
  assign forward_count = last_updated.count + addend.count;
  assign from_stored = {stored_sum, stored_count};
  assign from_forward = {forward_sum, forward_count};
  assign updated = forward_read ? from_forward : from_stored;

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
  assign current = forward_read ? last_updated : stored_read;
  assign read_data_valid = read_read;
  assign read_sum = current.sum;
  assign read_count = current.count;

endmodule
