// built from kit cells so that, with test_mode held low, test_value reaches no functional pin; a mux
// left to synthesis can take a consensus term that keeps a path from test_value open
module eps_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic value
);

  logic func_mode;

  INVx1_ASAP7_75t_L u_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (func_mode),
    .B2 (func_value),
    .Y  (value)
  );

endmodule
