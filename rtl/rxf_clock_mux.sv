// Static clock select, built from kit cells so that synthesis keeps one output pin for the clock definition
module rxf_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  INVx2_ASAP7_75t_L u_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
