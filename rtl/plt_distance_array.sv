// Distances from one query color to every table entry and the nearest entry, one query a cycle.
module plt_distance_array #(
  parameter int LANES = 32
) (
  input  logic clk,
  input  logic reset,
  input  logic query_valid,
  input  logic [23:0] query_color,
  input  logic [LANES-1:0][23:0] table_color,
  input  logic [LANES-1:0] table_valid,
  output logic result_valid,
  output logic [9:0] result_distance,
  output logic [4:0] result_index
);

  // Two distance stages, then one four-way tree level a stage. The table is taken in the query cycle.
  localparam int LATENCY = 2 + ($clog2(LANES) + 1) / 2;

  logic [LANES-1:0][9:0] lane_distance;
  logic [LATENCY-1:0] valid_pipe;

  // DISTANCE UNITS
  for (genvar lane = 0; lane < LANES; lane++) begin : unit
    plt_distance_unit u_distance (
      .clk(clk),
      .query_color(query_color),
      .entry_color(table_color[lane]),
      .entry_valid(table_valid[lane]),
      .distance(lane_distance[lane])
    );
  end

  // MINIMUM TREE
  plt_minimum_tree #(
    .LANES(LANES)
  ) u_tree (
    .clk(clk),
    .lane_distance(lane_distance),
    .minimum_distance(result_distance),
    .minimum_index(result_index)
  );

  // RESULT VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], query_valid};
    end
  end

  assign result_valid = valid_pipe[LATENCY-1];

endmodule
