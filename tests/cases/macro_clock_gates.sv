// stand-ins for the kit's clock gate at the macro clock pins, both with the cell's latch; the late one
// rises 1 ps after clk, once every register has taken its new value
module macro_gate_continuous (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) open = enable | test_enable;
  end

  assign gated_clk = clk & open;

endmodule

module macro_gate_late (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  logic open;

  always_latch begin
    if (!clk) open = enable | test_enable;
  end

  assign #1ps gated_clk = clk & open;

endmodule
