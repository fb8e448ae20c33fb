// Sum of absolute differences between a query color and one entry, two pipeline stages.
module plt_distance_unit (
  input  logic clk,
  input  logic [23:0] query_color,
  input  logic [23:0] entry_color,
  input  logic entry_valid,
  output logic [9:0] distance
);

  // An empty entry reads as 1023, above every real distance (at most 765).
  localparam logic [9:0] DISTANCE_EMPTY = 10'd1023;

  logic [2:0][8:0] difference;
  logic [2:0][8:0] difference_late;
  logic [2:0][7:0] magnitude;
  logic entry_present;

  // COMPONENT DIFFERENCES
  for (genvar component = 0; component < 3; component++) begin : component_difference
    assign difference[component] = {1'b0, query_color[8*component +: 8]} - {1'b0, entry_color[8*component +: 8]};
  end

  always_ff @(posedge clk) begin
    difference_late <= difference;
    entry_present <= entry_valid;
  end

  // SUM
  // A negative difference is taken as its ones' complement and the missing one is added with the sign bit.
  for (genvar component = 0; component < 3; component++) begin : component_magnitude
    assign magnitude[component] = difference_late[component][7:0] ^ {8{difference_late[component][8]}};
  end

  always_ff @(posedge clk) begin
    if (entry_present) begin
      distance <= 10'(magnitude[0]) + 10'(magnitude[1]) + 10'(magnitude[2]) + 10'(difference_late[0][8]) + 10'(difference_late[1][8]) + 10'(difference_late[2][8]);
    end else begin
      distance <= DISTANCE_EMPTY;
    end
  end

endmodule
