// Tile buffer

module nlf_tile_buffer (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,

  // loader side, writes only
  input  logic [3:0]    tile_wr_ce,
  input  logic [15:0]   tile_wr_addr,
  input  logic [255:0]  tile_wr_data,

  // core side, reads only
  input  logic [3:0]    tile_rd_ce,
  input  logic [31:0]   tile_rd_addr,
  output logic [511:0]  tile_rd_data
);

  // Macro i is buffer i / 2, word parity i mod 2. The tile_full flags give each buffer to
  // one side at a time, so a macro sees either a write or a read in a cycle, never both.
  for (genvar i = 0; i < 4; i++) begin : g_macro
    localparam int PARITY = i % 2;

    logic       ce;
    logic [7:0] addr;

    assign ce = tile_wr_ce[i] | tile_rd_ce[i];
    assign addr = tile_wr_ce[i] ? tile_wr_addr[8 * PARITY +: 8] : tile_rd_addr[8 * i +: 8];

    nlf_sram_256x128 u_sram (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .ce(ce),
      .we(tile_wr_ce[i]),
      .addr(addr),
      .wdata(tile_wr_data[128 * PARITY +: 128]),
      .rdata(tile_rd_data[128 * i +: 128])
    );

    // check ownership
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(tile_wr_ce[i] & tile_rd_ce[i]));
      end
    end
  end

endmodule
