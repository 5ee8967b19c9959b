// Loader writes and completes only tile buffers that are not full

// The full flags are kept as the sequencer keeps them: set in the cycle after tile_done, cleared by
// the core at any time, and cleared by a core reset that is free of the loader's own reset.
module tile_write_lemma (
  input  logic          clk,
  input  logic          rst,
  input  logic          core_rst,
  input  logic          test_en,
  input  logic          run,
  input  logic [7:0]    thresh0,
  input  logic [7:0]    thresh1,
  input  logic [7:0]    thresh2,
  input  logic          in_valid,
  input  logic [159:0]  in_data,
  input  logic          in_last,
  input  logic          hdr_room,
  input  logic [1:0]    release_now,
  output logic          bad
);

  logic         loader_clk;
  logic         busy;
  logic [1:0]   tile_done;
  logic [1:0]   full;
  logic [3:0]   tile_wr_ce;

  // clock the loader as the top level does
  nlf_clock_gate u_loader_gate (
    .clk(clk),
    .rst(rst),
    .enable(in_valid | busy),
    .test_en(test_en),
    .gclk(loader_clk)
  );

  nlf_loader u_loader (
    .clk(loader_clk),
    .rst(rst),
    .test_en(test_en),
    .run(run),
    .thresh0(thresh0),
    .thresh1(thresh1),
    .thresh2(thresh2),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_last(in_last),
    .in_ready(),
    .busy(busy),
    .tile_done(tile_done),
    .tile_set(),
    .tile_enable(),
    .tile_full(full),
    .tile_wr_ce(tile_wr_ce),
    .tile_wr_addr(),
    .tile_wr_data(),
    .hdr_push(),
    .hdr_data(),
    .hdr_room(hdr_room),
    .err_framing(),
    .err_column()
  );

  // full flags
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (core_rst) begin
        full[b] <= 1'b0;
      end else if (tile_done[b]) begin
        full[b] <= 1'b1;
      end else if (release_now[b]) begin
        full[b] <= 1'b0;
      end
    end
  end

  assign bad = |(tile_wr_ce & {{2{full[1]}}, {2{full[0]}}}) | |(tile_done & full);

endmodule
