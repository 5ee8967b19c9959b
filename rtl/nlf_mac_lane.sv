// NLF MAC lane

module nlf_mac_lane (
  input  logic          clk,

  // operand and weight stage
  input  logic          operand_load,
  input  logic [319:0]  slots,
  input  logic [4:0]    slot_pick,
  input  logic          wide,
  input  logic [63:0]   weight_word,

  // product and accumulate stages
  input  logic          product_load,
  input  logic          product_first,
  input  logic          acc_load,
  input  logic [191:0]  bias,

  // result bank
  input  logic          bank_load,
  output logic [191:0]  bank
);

  logic [63:0]  slot_word;
  logic [63:0]  operand_q;
  logic [63:0]  weight_q;
  logic [191:0] acc;

  // select the lane's window slot
  always_comb begin
    slot_word = '0;
    for (int s = 0; s < 5; s++) begin
      if (slot_pick[s]) begin
        slot_word = slots[64 * s +: 64];
      end
    end
  end

  // operand and weight registers
  // Layers 1 and 2 give every MAC the same activation, layer 3 gives MAC c channel c.
  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_q <= wide ? slot_word : {8{slot_word[7:0]}};
      weight_q <= weight_word;
    end
  end

  // eight MACs
  for (genvar m = 0; m < 8; m++) begin : g_mac
    nlf_mac u_mac (
      .clk(clk),
      .operand(operand_q[8 * m +: 8]),
      .weight(weight_q[8 * m +: 8]),
      .product_load(product_load),
      .product_first(product_first),
      .acc_load(acc_load),
      .bias(bias[24 * m +: 24]),
      .acc(acc[24 * m +: 24])
    );
  end

  // result bank
  always_ff @(posedge clk) begin
    if (bank_load) begin
      bank <= acc;
    end
  end

endmodule
