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
  logic [STEPS-1:0][11:0] divisor;
  logic [STEPS-1:0][2:0][19:0] remainder;
  logic [STEPS:1][2:0][7:0] quotient;

  // NUMERATOR AND DIVISOR
  always_ff @(posedge clk) begin
    if (reset) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      divisor[0] <= {count, 1'b0};
      for (int component = 0; component < 3; component++) begin
        remainder[0][component] <= {1'b0, sum[component], 1'b0} + 20'(count);
      end
    end
  end

  // RESTORING STEPS
  // Before the step for quotient bit b the remainder is below divisor << (b + 1), so only
  // its bits b+12 down to b take part in the trial subtraction, and the bits above are zero.
  for (genvar step = 1; step <= STEPS; step++) begin : restore
    localparam int BIT = STEPS - step;
    localparam logic [19:0] KEEP = (20'd1 << (BIT + 12)) - 20'd1;
    localparam logic [19:0] BELOW = (20'd1 << BIT) - 20'd1;

    logic [2:0][7:0] next_quotient;

    for (genvar component = 0; component < 3; component++) begin : component_step
      logic [19:0] current;
      logic [13:0] trial;
      logic fits;

      assign current = remainder[step-1][component];
      assign trial = {1'b0, current[BIT+12 -: 13]} - {2'b00, divisor[step-1]};
      assign fits = !trial[13];
      if (step == 1) begin : first
        assign next_quotient[component] = 8'(fits) << BIT;
      end else begin : later
        assign next_quotient[component] = quotient[step-1][component] | (8'(fits) << BIT);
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
      if (valid[step-1]) begin
        quotient[step] <= next_quotient;
      end
    end

    // The remainder after the last bit is not needed.
    if (step < STEPS) begin : carry
      logic [2:0][19:0] next_remainder;

      for (genvar component = 0; component < 3; component++) begin : component_remainder
        logic [19:0] kept;
        logic [19:0] reduced;

        assign kept = component_step[component].current & KEEP;
        assign reduced = (20'(component_step[component].trial[11:0]) << BIT) | (component_step[component].current & BELOW);
        assign next_remainder[component] = component_step[component].fits ? reduced : kept;
      end

      always_ff @(posedge clk) begin
        if (valid[step-1]) begin
          divisor[step] <= divisor[step-1];
          remainder[step] <= next_remainder;
        end
      end
    end
  end

  assign output_valid = valid[STEPS];
  assign centroid = {quotient[STEPS][2], quotient[STEPS][1], quotient[STEPS][0]};

endmodule
