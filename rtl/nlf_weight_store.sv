// Weight store

module nlf_weight_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,

  // register side
  input  logic          reg_ce,
  input  logic          reg_we,
  input  logic [8:0]    reg_addr,
  input  logic [63:0]   reg_wdata,
  output logic [63:0]   reg_rdata,

  // core side
  input  logic [1:0]    wt_rd_ce,
  input  logic [7:0]    wt_rd_addr,
  output logic [127:0]  wt_rd_data
);

  logic [1:0]   macro_ce;
  logic [7:0]   macro_addr;
  logic [127:0] macro_rdata;
  logic         reg_macro;

  // The register side is used only while the block is idle and the core only while it
  // is not, so the two sides are merged by chip enable.
  assign macro_addr = reg_ce ? reg_addr[7:0] : wt_rd_addr;

  for (genvar i = 0; i < 2; i++) begin : g_macro
    assign macro_ce[i] = (reg_ce & (reg_addr[8] == 1'(i))) | wt_rd_ce[i];

    nlf_sram_256x64 u_sram (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .ce(macro_ce[i]),
      .we(reg_ce & reg_we),
      .addr(macro_addr),
      .wdata(reg_wdata),
      .rdata(macro_rdata[64 * i +: 64])
    );
  end

  // remember which macro the register side read
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_macro <= 1'b0;
    end else if (reg_ce & ~reg_we) begin
      reg_macro <= reg_addr[8];
    end
  end

  assign reg_rdata = reg_macro ? macro_rdata[127:64] : macro_rdata[63:0];
  assign wt_rd_data = macro_rdata;

endmodule
