// Test clock mux that puts the register-bus domain on the core clock in test mode.
module plt_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The inverter only carries the static select, so the AO22 is the one cell on the clock path.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(clk_test),
    .A2(select),
    .B1(clk_functional),
    .B2(select_n),
    .Y(clk_out)
  );

endmodule
