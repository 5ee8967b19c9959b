// Halo row store

module nlf_loader_row_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,
  input  logic [3:0]    ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [59:0]   pixels
);

  logic [63:0] macro_rdata [4];
  logic [1:0]  read_macro;
  logic [1:0]  answer_macro;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    nlf_sram_256x64 u_sram (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .ce(ce[m]),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(macro_rdata[m])
    );
  end

  // Follow the macro of the last read to its read register
  always_ff @(posedge clk) begin
    if (|ce && !we) begin
      read_macro <= {ce[3] | ce[2], ce[3] | ce[1]};
    end
    answer_macro <= read_macro;
  end

  assign pixels = macro_rdata[answer_macro][59:0];

endmodule
