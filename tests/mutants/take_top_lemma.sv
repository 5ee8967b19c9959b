// Row-store beats arrive only in the top phase

module take_top_lemma (
  input  logic [2:0] phase,
  input  logic       emit_valid,
  output logic       bad
);

  // PHASE_TOP of the loader
  assign bad = emit_valid & (phase != 3'd5);

endmodule

bind nlf_loader take_top_lemma u_lemma (
  .phase(phase),
  .emit_valid(emit_valid),
  .bad()
);
