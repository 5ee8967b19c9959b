// Tile window with its store and pixel clock gates, started in reset

// The window is clocked as in nlf_core. Its reset is held in the first cycle, so that the proof starts
// from the state that a core reset leaves, with the registers that have no reset at zero on both sides.
module pixel_scope #(
  parameter int P = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic [1:0]         block_enable,
  input  logic [1:0]         l1_todo,
  output logic               l1_clear,
  output logic               l1_clear_buf,
  output logic [1:0]         l1_inflight,
  output logic [3:0]         tile_rd_ce,
  output logic [31:0]        tile_rd_addr,
  input  logic [511:0]       tile_rd_data,
  output logic               ready,
  output logic [1:0]         head_buf,
  output logic [3:0]         head_split,
  output logic [3:0]         head_count,
  output logic               head_block,
  input  logic               claim,
  input  logic               release_valid,
  input  logic [1:0]         release_buf,
  input  logic [1:0]         select_buf,
  input  logic [1:0]         select_row,
  output logic [8*(P+4)-1:0] row_bytes,
  input  logic               centre_request,
  input  logic               centre_copy,
  output logic               centre_clear,
  output logic               centre_clear_buf,
  output logic [1:0]         centre_inflight,
  output logic               pixel_valid,
  output logic               pixel_copy,
  output logic [3:0]         pixel_count,
  output logic [10*P-1:0]    pixels
);

  logic started;
  logic window_rst;
  logic store_enable;
  logic store_clk;
  logic pixel_enable;
  logic pixel_clk;

  // hold reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign window_rst = rst | ~started;

  nlf_clock_gate u_store_gate (
    .clk(clk),
    .rst(window_rst),
    .enable(store_enable),
    .test_en(test_en),
    .gclk(store_clk)
  );

  nlf_clock_gate u_pixel_gate (
    .clk(clk),
    .rst(window_rst),
    .enable(pixel_enable),
    .test_en(test_en),
    .gclk(pixel_clk)
  );

  nlf_tile_window #(
    .P(P)
  ) u_tile_window (
    .clk(clk),
    .rst(window_rst),
    .store_clk(store_clk),
    .pixel_clk(pixel_clk),
    .block_enable(block_enable),
    .l1_todo(l1_todo),
    .l1_clear(l1_clear),
    .l1_clear_buf(l1_clear_buf),
    .l1_inflight(l1_inflight),
    .tile_rd_ce(tile_rd_ce),
    .tile_rd_addr(tile_rd_addr),
    .tile_rd_data(tile_rd_data),
    .ready(ready),
    .head_buf(head_buf),
    .head_split(head_split),
    .head_count(head_count),
    .head_block(head_block),
    .claim(claim),
    .release_valid(release_valid),
    .release_buf(release_buf),
    .select_buf(select_buf),
    .select_row(select_row),
    .row_bytes(row_bytes),
    .centre_request(centre_request),
    .centre_copy(centre_copy),
    .centre_clear(centre_clear),
    .centre_clear_buf(centre_clear_buf),
    .centre_inflight(centre_inflight),
    .pixel_valid(pixel_valid),
    .pixel_copy(pixel_copy),
    .pixel_count(pixel_count),
    .pixels(pixels),
    .store_enable(store_enable),
    .pixel_enable(pixel_enable)
  );

endmodule
