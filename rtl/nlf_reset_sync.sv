// Reset synchronizer

module nlf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic released,
  output logic rst
);

  logic meta;

  // assert at once, release through two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // distribute from an ordinary flop
  always_ff @(posedge clk) begin
    rst <= ~released;
  end

endmodule
