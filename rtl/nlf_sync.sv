// Level synchronizer

module nlf_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Leave both stages without reset, so that a reset of the receiving domain never
  // hides a level that is already on its way.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
