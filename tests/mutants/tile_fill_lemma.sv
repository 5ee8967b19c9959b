// No layer-1 tile read is in flight on a buffer that is not full

module tile_fill_lemma (
  input  logic [1:0] tile_full,
  input  logic [1:0] l1_inflight,
  output logic       bad
);

  assign bad = |(~tile_full & l1_inflight);

endmodule

bind nlf_core tile_fill_lemma u_lemma (
  .tile_full(tile_full),
  .l1_inflight(l1_inflight),
  .bad()
);
