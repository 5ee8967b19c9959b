// NLF multiply-accumulate

module nlf_mac (
  input  logic        clk,
  input  logic [7:0]  operand,
  input  logic [7:0]  weight,
  input  logic        product_load,
  input  logic        product_first,
  input  logic        acc_load,
  input  logic [23:0] bias,
  output logic [23:0] acc
);

  logic [23:0] operand_wide;
  logic [23:0] rows [9];
  logic [23:0] level1 [6];
  logic [23:0] level2 [4];
  logic [23:0] level3 [3];
  logic [23:0] product_sum;
  logic [23:0] product_carry;
  logic [23:0] product_sum_q;
  logic [23:0] product_carry_q;
  logic        acc_first;
  logic [23:0] acc_start;
  logic [23:0] acc_sum;
  logic [23:0] acc_carry;

  function automatic logic [47:0] compress(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // partial products and the bias, modulo 2^24
  // The sign row of the weight is added as the complement of the operand plus 128, so
  // that no row needs a carry chain before the tree. The 128 goes in as 127 in the free
  // low bits of row 7 and 1 in the free bit 0 of row 1, which leaves row 8 for the bias.
  // The bias is zero on every step but the first of a group.
  assign operand_wide = 24'(signed'(operand));

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rows[i] = weight[i] ? (operand_wide << i) : 24'd0;
    end
    rows[1][0] = weight[7];
    rows[7] = weight[7] ? (((~operand_wide) << 7) | 24'd127) : 24'd0;
    rows[8] = bias;
  end

  // carry-save tree, 9 rows to 2
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      {level1[2 * i + 1], level1[2 * i]} = compress(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level2[2 * i + 1], level2[2 * i]} = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {product_carry, product_sum} = compress(level3[0], level3[1], level3[2]);
  end

  // product register, carry-save
  // Each MAC keeps its own first-step flag, because the flag clears the accumulator
  // inside the single-cycle loop and a shared copy would need a buffer tree there.
  always_ff @(posedge clk) begin
    if (product_load) begin
      product_sum_q <= product_sum;
      product_carry_q <= product_carry;
      acc_first <= product_first;
    end
  end

  // accumulate, one 3:2 row and the final adder
  assign acc_start = acc & {24{~acc_first}};

  always_comb begin
    {acc_carry, acc_sum} = compress(acc_start, product_sum_q, product_carry_q);
  end

  always_ff @(posedge clk) begin
    if (acc_load) begin
      acc <= acc_sum + acc_carry;
    end
  end

endmodule
