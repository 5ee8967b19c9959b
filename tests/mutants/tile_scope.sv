// Compute core and tile buffer

// The loader is left out. Its tile writes and tile_done pulses are free, but reach only a buffer whose
// full flag is low, which tile_write_lemma.sv proves of the loader.
module tile_scope #(
  parameter int P = 5
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,
  output logic            busy,

  // loader side
  input  logic [1:0]      tile_done,
  input  logic [1:0]      tile_set,
  input  logic            tile_enable,
  output logic [1:0]      tile_full,
  input  logic [3:0]      tile_write,
  input  logic [15:0]     tile_wr_addr,
  input  logic [255:0]    tile_wr_data,

  // weight store, parameters and packer
  output logic [1:0]      wt_rd_ce,
  output logic [7:0]      wt_rd_addr,
  input  logic [127:0]    wt_rd_data,
  input  logic [767:0]    l1_bias,
  input  logic [671:0]    l1_scale,
  input  logic [767:0]    l2_bias,
  input  logic [671:0]    l2_scale,
  input  logic [95:0]     l3_bias,
  input  logic [83:0]     l3_scale,
  output logic            px_valid,
  output logic [3:0]      px_count,
  output logic [10*P-1:0] px_data,
  input  logic [4:0]      px_credit
);

  logic [1:0]   core_tile_done;
  logic [3:0]   tile_wr_ce;
  logic [3:0]   tile_rd_ce;
  logic [31:0]  tile_rd_addr;
  logic [511:0] tile_rd_data;

  // fill only buffers that are not full
  assign core_tile_done = tile_done & ~tile_full;
  assign tile_wr_ce = tile_write & {{2{~tile_full[1]}}, {2{~tile_full[0]}}};

  nlf_tile_buffer u_tile_buffer (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .tile_wr_ce(tile_wr_ce),
    .tile_wr_addr(tile_wr_addr),
    .tile_wr_data(tile_wr_data),
    .tile_rd_ce(tile_rd_ce),
    .tile_rd_addr(tile_rd_addr),
    .tile_rd_data(tile_rd_data)
  );

  nlf_core #(
    .P(P)
  ) u_core (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .busy(busy),
    .tile_done(core_tile_done),
    .tile_set(tile_set),
    .tile_enable(tile_enable),
    .tile_full(tile_full),
    .tile_rd_ce(tile_rd_ce),
    .tile_rd_addr(tile_rd_addr),
    .tile_rd_data(tile_rd_data),
    .wt_rd_ce(wt_rd_ce),
    .wt_rd_addr(wt_rd_addr),
    .wt_rd_data(wt_rd_data),
    .l1_bias(l1_bias),
    .l1_scale(l1_scale),
    .l2_bias(l2_bias),
    .l2_scale(l2_scale),
    .l3_bias(l3_bias),
    .l3_scale(l3_scale),
    .px_valid(px_valid),
    .px_count(px_count),
    .px_data(px_data),
    .px_credit(px_credit)
  );

endmodule
