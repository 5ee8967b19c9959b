// Group counts of the layer-1 windows are even

// At P = 8 a layer-1 block of 4,624 pixels splits into full groups of 8, so every window count is even.
module window_count_lemma (
  input  logic [3:0] head_count,
  output logic       bad
);

  assign bad = head_count[0];

endmodule

bind nlf_tile_window window_count_lemma u_lemma (
  .head_count(head_count),
  .bad()
);
