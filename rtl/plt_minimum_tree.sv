// Smallest of LANES distances and its lane, one four-way level a stage, ties to the lower lane.
module plt_minimum_tree #(
  parameter int LANES = 32
) (
  input  logic clk,
  input  logic [LANES-1:0][9:0] lane_distance,
  output logic [9:0] minimum_distance,
  output logic [4:0] minimum_index
);

  // Four-way levels while two or more index bits remain, then a two-way level for an odd bit.
  localparam int LEVELS = $clog2(LANES);
  localparam int STAGES = (LEVELS + 1) / 2;

  for (genvar stage = 0; stage <= STAGES; stage++) begin : tree
    localparam int BITS = (2 * stage > LEVELS) ? LEVELS : 2 * stage;
    localparam int NODES = LANES >> BITS;

    logic [NODES-1:0][9:0] node_distance;
    logic [NODES-1:0][4:0] node_index;

    // LANE INPUTS
    if (stage == 0) begin : leaves
      for (genvar node = 0; node < NODES; node++) begin : leaf
        assign node_distance[node] = lane_distance[node];
        assign node_index[node] = 5'd0;
      end
    end else begin : nodes
      localparam int LOWER_BITS = 2 * (stage - 1);
      localparam int RADIX = 1 << (BITS - LOWER_BITS);

      logic [NODES-1:0][9:0] winner_distance;
      logic [NODES-1:0][4:0] winner_index;

      for (genvar node = 0; node < NODES; node++) begin : group
        logic [RADIX-1:0][9:0] distance;
        logic [RADIX-1:0][4:0] index;
        logic [RADIX-1:0] wins;
        logic [9:0] selected_distance;
        logic [4:0] selected_index;

        for (genvar input_number = 0; input_number < RADIX; input_number++) begin : member
          assign distance[input_number] = tree[stage-1].node_distance[RADIX*node+input_number];
          assign index[input_number] = tree[stage-1].node_index[RADIX*node+input_number] | (5'(input_number) << LOWER_BITS);
        end

        // COMPARE ALL PAIRS
        // An input wins when it is below every lower input and not above any higher one.
        for (genvar input_number = 0; input_number < RADIX; input_number++) begin : contest
          logic [RADIX-1:0] holds;

          for (genvar other = 0; other < RADIX; other++) begin : against
            if (other < input_number) begin : lower
              assign holds[other] = distance[input_number] < distance[other];
            end else if (other > input_number) begin : higher
              assign holds[other] = !(distance[other] < distance[input_number]);
            end else begin : itself
              assign holds[other] = 1'b1;
            end
          end

          assign wins[input_number] = &holds;
        end

        // SELECT
        always_comb begin
          selected_distance = '0;
          selected_index = '0;
          for (int input_number = 0; input_number < RADIX; input_number++) begin
            if (wins[input_number]) begin
              selected_distance = selected_distance | distance[input_number];
              selected_index = selected_index | index[input_number];
            end
          end
        end

        assign winner_distance[node] = selected_distance;
        assign winner_index[node] = selected_index;
      end

      // STAGE REGISTER
      always_ff @(posedge clk) begin
        node_distance <= winner_distance;
        node_index <= winner_index;
      end
    end
  end

  assign minimum_distance = tree[STAGES].node_distance[0];
  assign minimum_index = tree[STAGES].node_index[0];

endmodule
