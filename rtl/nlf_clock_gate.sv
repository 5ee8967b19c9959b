// Unit clock gate

module nlf_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  logic gate_enable;

  // Keep the gate open during reset so that the unit behind it sees its synchronous reset.
  assign gate_enable = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .ENA(gate_enable),
    .SE(test_en),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
