// SRAM wrapper, 256 words of 64 bits

module nlf_sram_256x64 (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic macro_clk;
  logic read_clk;
  logic read_pending;
  logic [63:0] macro_rdata;

  // gate the macro clock by chip enable
  nlf_clock_gate u_macro_gate (
    .clk(clk),
    .rst(rst),
    .enable(ce),
    .test_en(test_en),
    .gclk(macro_clk)
  );

  // macro
  fakeram_256x64 u_macro (
    .rd_out(macro_rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(ce)
  );

  // track a read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ce & ~we;
    end
  end

  // The read register is clocked only in the cycle after a read, so that it holds
  // across writes and idle cycles with nothing between the macro output and its D pins.
  nlf_clock_gate u_read_gate (
    .clk(clk),
    .rst(rst),
    .enable(read_pending),
    .test_en(test_en),
    .gclk(read_clk)
  );

  // read register
  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
