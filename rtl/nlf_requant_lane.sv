// NLF requantization and residual lane

module nlf_requant_lane (
  input  logic          clk,

  // result bank read
  input  logic [191:0]  bank,
  input  logic          sum_load,
  input  logic          sum_all,
  input  logic [2:0]    sum_channel,
  input  logic          add_load,
  input  logic [20:0]   scale,

  // requantization
  input  logic          product_load,
  input  logic          compress_load,
  input  logic          final_load,
  input  logic          shift_load,
  input  logic          wide_range,

  // line-buffer word
  input  logic          pack_load,
  input  logic [2:0]    pack_channel,
  output logic [63:0]   packed_word,

  // output pixel
  input  logic          pixel_load,
  input  logic          pixel_copy,
  input  logic [9:0]    pixel,
  output logic [9:0]    px
);

  logic [23:0] bank_word [8];
  logic [23:0] sum_level1 [6];
  logic [23:0] sum_level2 [4];
  logic [23:0] sum_level3 [3];
  logic [23:0] sum_next;
  logic [23:0] carry_next;
  logic [23:0] third_next;
  logic [23:0] sum_q;
  logic [23:0] carry_q;
  logic [23:0] third_q;
  logic [23:0] add_sum;
  logic [23:0] add_carry;
  logic [23:0] acc_q;
  logic [15:0] multiplier_q;
  logic [4:0]  shift2_q;
  logic [4:0]  shift3_q;
  logic [4:0]  shift4_q;
  logic [4:0]  shift5_q;
  logic [41:0] round_row;

  logic [41:0] acc_wide;
  logic [41:0] rows [16];
  logic [41:0] level1 [11];
  logic [41:0] level2 [8];
  logic [41:0] level3 [6];
  logic [41:0] level4 [4];
  logic [41:0] partial_q [4];
  logic [41:0] level5 [4];
  logic [41:0] level6 [3];
  logic [41:0] final_sum;
  logic [41:0] final_carry;
  logic [41:0] final_sum_q;
  logic [41:0] final_carry_q;
  logic [41:0] scaled_q;
  logic [41:0] shifted;
  logic [10:0] saturated;
  logic [10:0] result_q;

  logic [55:0] pack_q;
  logic [11:0] pixel_sum;
  logic [10:0] residual;

  function automatic logic [47:0] compress24(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [83:0] compress42(input logic [41:0] x, input logic [41:0] y, input logic [41:0] z);
    logic [41:0] sum;
    logic [41:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // reduce the bank to three rows, all eight MACs for layer 3 or one channel otherwise
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      bank_word[m] = bank[24 * m +: 24];
    end
    for (int i = 0; i < 2; i++) begin
      {sum_level1[2 * i + 1], sum_level1[2 * i]} = compress24(bank_word[3 * i], bank_word[3 * i + 1], bank_word[3 * i + 2]);
    end
    sum_level1[4] = bank_word[6];
    sum_level1[5] = bank_word[7];
    for (int i = 0; i < 2; i++) begin
      {sum_level2[2 * i + 1], sum_level2[2 * i]} = compress24(sum_level1[3 * i], sum_level1[3 * i + 1], sum_level1[3 * i + 2]);
    end
    {sum_level3[1], sum_level3[0]} = compress24(sum_level2[0], sum_level2[1], sum_level2[2]);
    sum_level3[2] = sum_level2[3];
    if (sum_all) begin
      sum_next = sum_level3[0];
      carry_next = sum_level3[1];
      third_next = sum_level3[2];
    end else begin
      sum_next = bank_word[sum_channel];
      carry_next = 24'd0;
      third_next = 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      sum_q <= sum_next;
      carry_q <= carry_next;
      third_q <= third_next;
    end
  end

  // accumulator value, modulo 2^24, and the lane's own copy of M and S
  // The last 3:2 row of the reduction sits here, ahead of the adder, to balance the two stages.
  always_comb begin
    {add_carry, add_sum} = compress24(sum_q, carry_q, third_q);
  end

  always_ff @(posedge clk) begin
    if (add_load) begin
      acc_q <= add_sum + add_carry;
      multiplier_q <= scale[15:0];
      shift2_q <= scale[20:16];
    end
  end

  // partial products of acc x M, compressed from 16 rows to 4
  assign acc_wide = 42'(signed'(acc_q));

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rows[i] = multiplier_q[i] ? (acc_wide << i) : 42'd0;
    end
    for (int i = 0; i < 5; i++) begin
      {level1[2 * i + 1], level1[2 * i]} = compress42(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    level1[10] = rows[15];
    for (int i = 0; i < 3; i++) begin
      {level2[2 * i + 1], level2[2 * i]} = compress42(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int i = 0; i < 2; i++) begin
      {level3[2 * i + 1], level3[2 * i]} = compress42(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2 * i + 1], level4[2 * i]} = compress42(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (product_load) begin
      for (int i = 0; i < 4; i++) begin
        partial_q[i] <= level4[i];
      end
      shift3_q <= shift2_q;
    end
  end

  // compress to 2 rows with the rounding row, half an LSB of the shift
  assign round_row = (shift3_q == 5'd0) ? 42'd0 : (42'd1 << (shift3_q - 5'd1));

  always_comb begin
    {level5[1], level5[0]} = compress42(partial_q[0], partial_q[1], partial_q[2]);
    level5[2] = partial_q[3];
    level5[3] = round_row;
    {level6[1], level6[0]} = compress42(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    {final_carry, final_sum} = compress42(level6[0], level6[1], level6[2]);
  end

  always_ff @(posedge clk) begin
    if (compress_load) begin
      final_sum_q <= final_sum;
      final_carry_q <= final_carry;
      shift4_q <= shift3_q;
    end
  end

  // final add
  always_ff @(posedge clk) begin
    if (final_load) begin
      scaled_q <= final_sum_q + final_carry_q;
      shift5_q <= shift4_q;
    end
  end

  // arithmetic shift and saturation, with ReLU for layers 1 and 2
  assign shifted = 42'($signed(scaled_q) >>> shift5_q);

  always_comb begin
    if (wide_range) begin
      if (!shifted[41] && (|shifted[40:10])) begin
        saturated = 11'sd1023;
      end else if (shifted[41] && !(&shifted[40:10])) begin
        saturated = -11'sd1024;
      end else begin
        saturated = shifted[10:0];
      end
    end else begin
      if (shifted[41]) begin
        saturated = 11'd0;
      end else if (|shifted[40:7]) begin
        saturated = 11'd127;
      end else begin
        saturated = {4'd0, shifted[6:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_load) begin
      result_q <= saturated;
    end
  end

  // pack eight channels into a line-buffer word
  always_ff @(posedge clk) begin
    if (pack_load) begin
      for (int c = 0; c < 7; c++) begin
        if (pack_channel == 3'(c)) begin
          pack_q[8 * c +: 8] <= result_q[7:0];
        end
      end
    end
  end

  assign packed_word = {result_q[7:0], pack_q};

  // residual add and clip
  assign residual = pixel_copy ? 11'd0 : result_q;
  assign pixel_sum = {2'b00, pixel} + {residual[10], residual};

  always_ff @(posedge clk) begin
    if (pixel_load) begin
      if (pixel_sum[11]) begin
        px <= 10'd0;
      end else if (pixel_sum[10]) begin
        px <= 10'd1023;
      end else begin
        px <= pixel_sum[9:0];
      end
    end
  end

endmodule
