// Full flags of the sequencer follow the model of the loader lemma

// The model is set in the cycle after tile_done, cleared where the core releases the buffer, and
// cleared by the core reset. Here the release term is the sequencer's own.
module full_flag_lemma (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] tile_done,
  input  logic [1:0] release_now,
  input  logic [1:0] full,
  output logic       bad
);

  logic [1:0] model;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        model[b] <= 1'b0;
      end else if (tile_done[b]) begin
        model[b] <= 1'b1;
      end else if (release_now[b]) begin
        model[b] <= 1'b0;
      end
    end
  end

  assign bad = model != full;

endmodule

bind nlf_sequencer full_flag_lemma u_lemma (
  .clk(clk),
  .rst(rst),
  .tile_done(tile_done),
  .release_now(release_now),
  .full(full),
  .bad()
);
