// Group counts of the ring windows are even

// Ring 1 holds 4,356 layer-2 pixels a block, 544 groups of 8 and one of 4, so every window count is even.
module ring_count_lemma (
  input  logic [3:0] head_count,
  output logic       bad
);

  assign bad = head_count[0];

endmodule

bind nlf_ring_window ring_count_lemma u_lemma (
  .head_count(head_count),
  .bad()
);
