// Smallest of LANES distances and its lane, two tree levels a stage, ties to the lower lane.
module plt_minimum_tree #(
  parameter int LANES = 32
) (
  input  logic clk,
  input  logic [LANES-1:0][9:0] lane_distance,
  output logic [9:0] minimum_distance,
  output logic [4:0] minimum_index
);

  localparam int LEVELS = $clog2(LANES);

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int NODES = LANES >> level;

    logic [NODES-1:0][9:0] node_distance;
    logic [NODES-1:0][4:0] node_index;

    // LANE INPUTS
    if (level == 0) begin : leaves
      for (genvar node = 0; node < NODES; node++) begin : leaf
        assign node_distance[node] = lane_distance[node];
        assign node_index[node] = 5'd0;
      end
    end else begin : nodes
      logic [NODES-1:0][9:0] winner_distance;
      logic [NODES-1:0][4:0] winner_index;

      // COMPARE AND SELECT
      for (genvar node = 0; node < NODES; node++) begin : pair
        logic take_upper;

        assign take_upper = tree[level-1].node_distance[2*node+1] < tree[level-1].node_distance[2*node];

        always_comb begin
          winner_index[node] = take_upper ? tree[level-1].node_index[2*node+1] : tree[level-1].node_index[2*node];
          winner_index[node][level-1] = take_upper;
          winner_distance[node] = take_upper ? tree[level-1].node_distance[2*node+1] : tree[level-1].node_distance[2*node];
        end
      end

      // STAGE REGISTER
      if (level % 2 == 0 || level == LEVELS) begin : registered
        always_ff @(posedge clk) begin
          node_distance <= winner_distance;
          node_index <= winner_index;
        end
      end else begin : direct
        assign node_distance = winner_distance;
        assign node_index = winner_index;
      end
    end
  end

  assign minimum_distance = tree[LEVELS].node_distance[0];
  assign minimum_index = tree[LEVELS].node_index[0];

endmodule
