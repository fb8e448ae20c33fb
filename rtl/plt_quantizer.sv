// Flat forward quantizer of the three components of one escape pixel, four cycles deep.
module plt_quantizer (
  input  logic clk,
  input  logic [23:0] color,
  input  logic [14:0] scale,     // flat scale of QP % 6, steady through a CU
  input  logic [3:0] qp_per,     // QP / 6, steady through a CU
  output logic [26:0] value      // {R, G, B}, 9 bits each
);

  // Three full adders a bit, the carry word already shifted to its weight
  function automatic logic [45:0] compress(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    logic [22:0] sum;
    logic [22:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[21:0], 1'b0, sum};
  endfunction

  logic [8:0] rounded [3];

  for (genvar component = 0; component < 3; component++) begin : g_component
    logic [7:0] component_value;
    logic [7:0][22:0] rows;
    logic [45:0] level_1a;
    logic [45:0] level_1b;
    logic [45:0] level_2a;
    logic [45:0] level_2b;
    logic [45:0] level_3;
    logic [45:0] level_4;
    logic [22:0] sum;
    logic [22:0] carry;
    logic [13:0] low;
    logic low_carry;
    logic [9:0] high_sum;
    logic [9:0] high_carry;
    logic [9:0] high;
    logic [9:0] truncated;

    assign component_value = color[8*component +: 8];

    // PARTIAL PRODUCTS
    // The eight rows of component times scale reduce to a sum and a carry word in four levels.
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
      assign rows[bit_index] = component_value[bit_index] ? 23'(scale) << bit_index : 23'd0;
    end

    assign level_1a = compress(rows[0], rows[1], rows[2]);
    assign level_1b = compress(rows[3], rows[4], rows[5]);
    assign level_2a = compress(level_1a[22:0], level_1a[45:23], level_1b[22:0]);
    assign level_2b = compress(level_1b[45:23], rows[6], rows[7]);
    assign level_3 = compress(level_2a[22:0], level_2a[45:23], level_2b[22:0]);
    assign level_4 = compress(level_3[22:0], level_3[45:23], level_2b[45:23]);

    always_ff @(posedge clk) begin
      sum <= level_4[22:0];
      carry <= level_4[45:23];
    end

    // LOW CARRY
    // Only the carry out of the thirteen dropped bits reaches the quantized value.
    assign low = 14'(sum[12:0]) + 14'(carry[12:0]);

    always_ff @(posedge clk) begin
      low_carry <= low[13];
      high_sum <= sum[22:13];
      high_carry <= carry[22:13];
    end

    // HIGH SUM AND SHIFT
    assign high = high_sum + high_carry + 10'(low_carry);

    always_ff @(posedge clk) begin
      truncated <= high >> qp_per;
    end

    // ROUNDING
    // Adding half of 2^shift and shifting by shift equals shifting by shift - 1, adding one and
    // halving, so the rounding add shrinks to ten bits.
    always_ff @(posedge clk) begin
      rounded[component] <= 9'((11'(truncated) + 11'd1) >> 1);
    end
  end

  assign value = {rounded[2], rounded[1], rounded[0]};

endmodule
