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

  logic [2:0][7:0] difference;
  logic entry_present;

  function automatic logic [7:0] absolute_difference(input logic [7:0] first, input logic [7:0] second);
    return (first >= second) ? first - second : second - first;
  endfunction

  // COMPONENT DIFFERENCES
  always_ff @(posedge clk) begin
    for (int component = 0; component < 3; component++) begin
      difference[component] <= absolute_difference(query_color[8*component +: 8], entry_color[8*component +: 8]);
    end
    entry_present <= entry_valid;
  end

  // SUM
  always_ff @(posedge clk) begin
    if (entry_present) begin
      distance <= 10'(difference[0]) + 10'(difference[1]) + 10'(difference[2]);
    end else begin
      distance <= DISTANCE_EMPTY;
    end
  end

endmodule
