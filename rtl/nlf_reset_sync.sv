// Reset synchronizer

module nlf_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              released,
  output logic [COPIES-1:0] rst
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

  // distribute from ordinary flops, one for each branch of the reset tree
  always_ff @(posedge clk) begin
    rst <= {COPIES{~released}};
  end

endmodule
