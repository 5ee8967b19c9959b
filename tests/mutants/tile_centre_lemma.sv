// No centre tile read is in flight on a buffer that is not full

module tile_centre_lemma (
  input  logic [1:0] tile_full,
  input  logic [1:0] centre_inflight,
  output logic       bad
);

  assign bad = |(~tile_full & centre_inflight);

endmodule

bind nlf_core tile_centre_lemma u_lemma (
  .tile_full(tile_full),
  .centre_inflight(centre_inflight),
  .bad()
);
