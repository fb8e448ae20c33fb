// Reset synchronizer that turns an active-low reset into an active-high synchronous one.
module plt_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= !reset_n_in;
    reset_out <= first_stage;
  end

endmodule
