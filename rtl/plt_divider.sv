// Rounded centroid of three color sums over one count, restoring division one quotient bit a stage.
module plt_divider (
  input  logic clk,
  input  logic reset,
  input  logic input_valid,
  input  logic [2:0][17:0] sum,
  input  logic [10:0] count,
  output logic output_valid,
  output logic [23:0] centroid
);

  // Each component is floor((2*sum + count) / (2*count)), which is below 256 while sum <= 255*count.
  localparam int STEPS = 8;

  logic [STEPS:0] valid;
  logic [STEPS:0][11:0] divisor;
  logic [STEPS:0][2:0][19:0] remainder;
  logic [STEPS:0][2:0][7:0] quotient;

  // NUMERATOR AND DIVISOR
  always_ff @(posedge clk) begin
    if (reset) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    divisor[0] <= {count, 1'b0};
    for (int component = 0; component < 3; component++) begin
      remainder[0][component] <= {1'b0, sum[component], 1'b0} + 20'(count);
      quotient[0][component] <= 8'd0;
    end
  end

  // RESTORING STEPS
  // Before the step for quotient bit b the remainder is below divisor << (b + 1), so only
  // its bits b+12 down to b take part in the trial subtraction, and the bits above are zero.
  for (genvar step = 1; step <= STEPS; step++) begin : restore
    localparam int BIT = STEPS - step;

    logic [2:0][13:0] trial;
    logic [2:0][19:0] next_remainder;
    logic [2:0][7:0] next_quotient;

    always_comb begin
      for (int component = 0; component < 3; component++) begin
        trial[component] = {1'b0, remainder[step-1][component][BIT+12 -: 13]} - {2'b00, divisor[step-1]};
        next_remainder[component] = '0;
        next_remainder[component][BIT+11:0] = remainder[step-1][component][BIT+11:0];
        next_quotient[component] = quotient[step-1][component];
        if (!trial[component][13]) begin
          next_remainder[component][BIT+11 -: 12] = trial[component][11:0];
          next_quotient[component][BIT] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[step] <= 1'b0;
      end else begin
        valid[step] <= valid[step-1];
      end
    end

    always_ff @(posedge clk) begin
      divisor[step] <= divisor[step-1];
      remainder[step] <= next_remainder;
      quotient[step] <= next_quotient;
    end
  end

  assign output_valid = valid[STEPS];
  assign centroid = {quotient[STEPS][2], quotient[STEPS][1], quotient[STEPS][0]};

endmodule
