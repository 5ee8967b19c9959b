// NLF compute core

module nlf_core #(
  parameter int P = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,
  output logic            busy,

  // loader
  input  logic [1:0]      tile_done,
  input  logic [1:0]      tile_set,
  input  logic            tile_enable,
  output logic [1:0]      tile_full,

  // tile buffer
  output logic [3:0]      tile_rd_ce,
  output logic [31:0]     tile_rd_addr,
  input  logic [511:0]    tile_rd_data,

  // weight store
  output logic [1:0]      wt_rd_ce,
  output logic [7:0]      wt_rd_addr,
  input  logic [127:0]    wt_rd_data,

  // parameters
  input  logic [767:0]    l1_bias,
  input  logic [671:0]    l1_scale,
  input  logic [767:0]    l2_bias,
  input  logic [671:0]    l2_scale,
  input  logic [95:0]     l3_bias,
  input  logic [83:0]     l3_scale,

  // packer
  output logic            px_valid,
  output logic [3:0]      px_count,
  output logic [10*P-1:0] px_data,
  input  logic [4:0]      px_credit
);

  localparam int SLOTS = P + 4;

  // tile buffers
  logic [1:0]  block_enable;
  logic [1:0]  l1_todo;
  logic        l1_clear;
  logic        l1_clear_buf;
  logic [1:0]  l1_inflight;
  logic        centre_clear;
  logic        centre_clear_buf;
  logic [1:0]  centre_inflight;

  // windows
  logic        l1_ready;
  logic [1:0]  l1_head_buf;
  logic [3:0]  l1_head_split;
  logic [3:0]  l1_head_count;
  logic        l1_head_block;
  logic        l1_claim;
  logic        l1_release;
  logic [1:0]  l1_release_buf;
  logic        l2_ready;
  logic        l2_head_buf;
  logic [3:0]  l2_head_split;
  logic [3:0]  l2_head_count;
  logic        l2_head_last;
  logic [12:0] l2_low;
  logic        l2_claim;
  logic        l2_release;
  logic        l2_release_buf;
  logic        l3_ready;
  logic        l3_head_buf;
  logic [3:0]  l3_head_split;
  logic [3:0]  l3_head_count;
  logic        l3_head_last;
  logic [12:0] l3_low;
  logic        l3_claim;
  logic        l3_release;
  logic        l3_release_buf;

  // operand stage
  logic        operand_load;
  logic [1:0]  select_layer;
  logic [1:0]  select_buf;
  logic [1:0]  select_row;
  logic [1:0]  select_column;
  logic [2:0]  select_channel;
  logic [3:0]  select_split;
  logic [2:0]  layer_pick;
  logic [7:0]  channel_pick;
  logic        weight_macro;
  logic [8*SLOTS-1:0]  l1_row;
  logic [64*SLOTS-1:0] l2_row;
  logic [64*SLOTS-1:0] l3_row;
  logic [64*SLOTS-1:0] operand_row_words;
  logic [63:0] weight_word;

  // MAC stages
  logic        product_load;
  logic        bias_load;
  logic [1:0]  bias_layer;
  logic [1:0]  bias_set;
  logic        product_first;
  logic        acc_load;
  logic        bank_load;
  logic [191:0] bias_q;
  logic [191:0] bank [P];

  // requantization stages
  logic        sum_load;
  logic        sum_all;
  logic [2:0]  sum_channel;
  logic        add_load;
  logic [1:0]  scale_layer;
  logic [1:0]  scale_set;
  logic [2:0]  scale_channel;
  logic        partial_load;
  logic        compress_load;
  logic        final_load;
  logic        shift_load;
  logic        wide_range;
  logic        pack_load;
  logic [2:0]  pack_channel;
  logic        queue_load;
  logic        queue_ring2;
  logic [3:0]  queue_count;
  logic [20:0] scale_next;
  logic [20:0] scale_q;
  logic [64*P-1:0] packed_words;

  // write queue
  logic        ring1_write;
  logic        ring2_write;
  logic [63:0] write_data;
  logic        queue_data_enable;
  logic        queue_busy;

  // centre pixels
  logic        centre_request;
  logic        centre_copy;
  logic        pixel_valid;
  logic        pixel_copy;
  logic [3:0]  pixel_count;
  logic [10*P-1:0] pixels;

  // unit clocks
  logic        l1_store_enable;
  logic        l1_store_clk;
  logic        pixel_enable;
  logic        pixel_clk;
  logic        l2_store_enable;
  logic        l2_store_clk;
  logic        l3_store_enable;
  logic        l3_store_clk;
  logic        queue_clk;
  logic        mac_enable;
  logic        mac_clk;
  logic        requant_enable;
  logic        requant_clk;

  // sequencer
  nlf_sequencer #(
    .P(P)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .tile_done(tile_done),
    .tile_set(tile_set),
    .tile_enable(tile_enable),
    .tile_full(tile_full),
    .block_enable(block_enable),
    .l1_todo(l1_todo),
    .l1_clear(l1_clear),
    .l1_clear_buf(l1_clear_buf),
    .l1_inflight(l1_inflight),
    .centre_clear(centre_clear),
    .centre_clear_buf(centre_clear_buf),
    .centre_inflight(centre_inflight),
    .l1_ready(l1_ready),
    .l1_head_buf(l1_head_buf),
    .l1_head_split(l1_head_split),
    .l1_head_count(l1_head_count),
    .l1_head_block(l1_head_block),
    .l1_claim(l1_claim),
    .l1_release(l1_release),
    .l1_release_buf(l1_release_buf),
    .l2_ready(l2_ready),
    .l2_head_buf(l2_head_buf),
    .l2_head_split(l2_head_split),
    .l2_head_count(l2_head_count),
    .l2_head_last(l2_head_last),
    .l2_low(l2_low),
    .l2_claim(l2_claim),
    .l2_release(l2_release),
    .l2_release_buf(l2_release_buf),
    .l3_ready(l3_ready),
    .l3_head_buf(l3_head_buf),
    .l3_head_split(l3_head_split),
    .l3_head_count(l3_head_count),
    .l3_head_last(l3_head_last),
    .l3_low(l3_low),
    .l3_claim(l3_claim),
    .l3_release(l3_release),
    .l3_release_buf(l3_release_buf),
    .wt_rd_ce(wt_rd_ce),
    .wt_rd_addr(wt_rd_addr),
    .operand_load(operand_load),
    .select_layer(select_layer),
    .select_buf(select_buf),
    .select_row(select_row),
    .select_column(select_column),
    .select_channel(select_channel),
    .select_split(select_split),
    .weight_macro(weight_macro),
    .product_load(product_load),
    .bias_load(bias_load),
    .bias_layer(bias_layer),
    .bias_set(bias_set),
    .product_first(product_first),
    .acc_load(acc_load),
    .bank_load(bank_load),
    .sum_load(sum_load),
    .sum_all(sum_all),
    .sum_channel(sum_channel),
    .add_load(add_load),
    .scale_layer(scale_layer),
    .scale_set(scale_set),
    .scale_channel(scale_channel),
    .partial_load(partial_load),
    .compress_load(compress_load),
    .final_load(final_load),
    .shift_load(shift_load),
    .wide_range(wide_range),
    .pack_load(pack_load),
    .pack_channel(pack_channel),
    .queue_load(queue_load),
    .queue_ring2(queue_ring2),
    .queue_count(queue_count),
    .centre_request(centre_request),
    .centre_copy(centre_copy),
    .pixel_valid(pixel_valid),
    .pixel_copy(pixel_copy),
    .pixel_count(pixel_count),
    .px_valid(px_valid),
    .px_count(px_count),
    .px_credit(px_credit),
    .mac_enable(mac_enable),
    .requant_enable(requant_enable),
    .queue_busy(queue_busy),
    .busy(busy)
  );

  // tile reads
  nlf_clock_gate u_l1_store_gate (
    .clk(clk),
    .rst(rst),
    .enable(l1_store_enable),
    .test_en(test_en),
    .gclk(l1_store_clk)
  );

  nlf_clock_gate u_pixel_gate (
    .clk(clk),
    .rst(rst),
    .enable(pixel_enable),
    .test_en(test_en),
    .gclk(pixel_clk)
  );

  nlf_tile_window #(
    .P(P)
  ) u_tile_window (
    .clk(clk),
    .rst(rst),
    .store_clk(l1_store_clk),
    .pixel_clk(pixel_clk),
    .block_enable(block_enable),
    .l1_todo(l1_todo),
    .l1_clear(l1_clear),
    .l1_clear_buf(l1_clear_buf),
    .l1_inflight(l1_inflight),
    .tile_rd_ce(tile_rd_ce),
    .tile_rd_addr(tile_rd_addr),
    .tile_rd_data(tile_rd_data),
    .ready(l1_ready),
    .head_buf(l1_head_buf),
    .head_split(l1_head_split),
    .head_count(l1_head_count),
    .head_block(l1_head_block),
    .claim(l1_claim),
    .release_valid(l1_release),
    .release_buf(l1_release_buf),
    .select_buf(select_buf),
    .select_row(select_row),
    .row_bytes(l1_row),
    .centre_request(centre_request),
    .centre_copy(centre_copy),
    .centre_clear(centre_clear),
    .centre_clear_buf(centre_clear_buf),
    .centre_inflight(centre_inflight),
    .pixel_valid(pixel_valid),
    .pixel_copy(pixel_copy),
    .pixel_count(pixel_count),
    .pixels(pixels),
    .store_enable(l1_store_enable),
    .pixel_enable(pixel_enable)
  );

  // ring 1, layer-1 results read as layer-2 windows
  nlf_clock_gate u_l2_store_gate (
    .clk(clk),
    .rst(rst),
    .enable(l2_store_enable),
    .test_en(test_en),
    .gclk(l2_store_clk)
  );

  nlf_ring_window #(
    .P(P),
    .IN_WIDTH(68),
    .OUT_WIDTH(66),
    .IN_PIXELS(4624),
    .OUT_PIXELS(4356)
  ) u_ring1 (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .store_clk(l2_store_clk),
    .write(ring1_write),
    .write_data(write_data),
    .ready(l2_ready),
    .head_buf(l2_head_buf),
    .head_split(l2_head_split),
    .head_count(l2_head_count),
    .head_last(l2_head_last),
    .claim(l2_claim),
    .release_valid(l2_release),
    .release_buf(l2_release_buf),
    .low(l2_low),
    .select_buf(select_buf[0]),
    .select_row(select_row),
    .row_words(l2_row),
    .store_enable(l2_store_enable)
  );

  // ring 2, layer-2 results read as layer-3 windows
  nlf_clock_gate u_l3_store_gate (
    .clk(clk),
    .rst(rst),
    .enable(l3_store_enable),
    .test_en(test_en),
    .gclk(l3_store_clk)
  );

  nlf_ring_window #(
    .P(P),
    .IN_WIDTH(66),
    .OUT_WIDTH(64),
    .IN_PIXELS(4356),
    .OUT_PIXELS(4096)
  ) u_ring2 (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .store_clk(l3_store_clk),
    .write(ring2_write),
    .write_data(write_data),
    .ready(l3_ready),
    .head_buf(l3_head_buf),
    .head_split(l3_head_split),
    .head_count(l3_head_count),
    .head_last(l3_head_last),
    .claim(l3_claim),
    .release_valid(l3_release),
    .release_buf(l3_release_buf),
    .low(l3_low),
    .select_buf(select_buf[0]),
    .select_row(select_row),
    .row_words(l3_row),
    .store_enable(l3_store_enable)
  );

  // layer and channel of the next operand load, decoded a cycle ahead
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      layer_pick[i] <= select_layer == 2'(i + 1);
    end
    for (int c = 0; c < 8; c++) begin
      channel_pick[c] <= select_channel == 3'(c);
    end
  end

  // operand row of the step's layer
  // A copy group leaves layer_pick zero, and the lanes then load a zero row that no MAC step uses.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      operand_row_words[64 * s +: 64] = l3_row[64 * s +: 64] & {64{layer_pick[2]}};
      if (layer_pick[0]) begin
        operand_row_words[64 * s +: 8] = l1_row[8 * s +: 8];
      end
      for (int c = 0; c < 8; c++) begin
        if (layer_pick[1] && channel_pick[c]) begin
          operand_row_words[64 * s +: 8] = l2_row[64 * s + 8 * c +: 8];
        end
      end
    end
  end

  assign weight_word = weight_macro ? wt_rd_data[127:64] : wt_rd_data[63:0];

  // MAC array
  nlf_clock_gate u_mac_gate (
    .clk(clk),
    .rst(rst),
    .enable(mac_enable),
    .test_en(test_en),
    .gclk(mac_clk)
  );

  // bias of each MAC, layer 3 only in MAC 0
  // The bias row is held with the operands and is zero after the first step, so that the
  // product tree adds it once and the accumulate loop needs no start select.
  always_ff @(posedge mac_clk) begin
    if (operand_load) begin
      for (int m = 0; m < 8; m++) begin
        if (!bias_load) begin
          bias_q[24 * m +: 24] <= 24'd0;
        end else begin
          case (bias_layer)
            2'd1: bias_q[24 * m +: 24] <= l1_bias[24 * (8 * 32'(bias_set) + m) +: 24];
            2'd2: bias_q[24 * m +: 24] <= l2_bias[24 * (8 * 32'(bias_set) + m) +: 24];
            default: bias_q[24 * m +: 24] <= (m == 0) ? l3_bias[24 * 32'(bias_set) +: 24] : 24'd0;
          endcase
        end
      end
    end
  end

  for (genvar l = 0; l < P; l++) begin : g_lane
    logic [2:0] slot_select;
    logic [4:0] slot_pick;
    logic       wide;

    // decode the lane's window slot a cycle ahead, one register set a lane
    assign slot_select = 3'(select_column) + ((4'(l) >= select_split) ? 3'd2 : 3'd0);

    always_ff @(posedge clk) begin
      for (int s = 0; s < 5; s++) begin
        slot_pick[s] <= slot_select == 3'(s);
      end
      wide <= select_layer == 2'd3;
    end

    nlf_mac_lane u_mac_lane (
      .clk(mac_clk),
      .operand_load(operand_load),
      .slots(operand_row_words[64 * l +: 320]),
      .slot_pick(slot_pick),
      .wide(wide),
      .weight_word(weight_word),
      .product_load(product_load),
      .product_first(product_first),
      .acc_load(acc_load),
      .bias(bias_q),
      .bank_load(bank_load),
      .bank(bank[l])
    );
  end

  // requantization parameters of the entry, picked a stage ahead, M and S to each lane
  nlf_clock_gate u_requant_gate (
    .clk(clk),
    .rst(rst),
    .enable(requant_enable),
    .test_en(test_en),
    .gclk(requant_clk)
  );

  always_comb begin
    case (scale_layer)
      2'd1: scale_next = l1_scale[21 * (8 * 32'(scale_set) + 32'(scale_channel)) +: 21];
      2'd2: scale_next = l2_scale[21 * (8 * 32'(scale_set) + 32'(scale_channel)) +: 21];
      default: scale_next = l3_scale[21 * 32'(scale_set) +: 21];
    endcase
  end

  always_ff @(posedge requant_clk) begin
    if (sum_load) begin
      scale_q <= scale_next;
    end
  end

  // requantization and residual lanes
  for (genvar l = 0; l < P; l++) begin : g_requant
    nlf_requant_lane u_requant_lane (
      .clk(requant_clk),
      .bank(bank[l]),
      .sum_load(sum_load),
      .sum_all(sum_all),
      .sum_channel(sum_channel),
      .add_load(add_load),
      .scale(scale_q),
      .product_load(partial_load),
      .compress_load(compress_load),
      .final_load(final_load),
      .shift_load(shift_load),
      .wide_range(wide_range),
      .pack_load(pack_load),
      .pack_channel(pack_channel),
      .packed_word(packed_words[64 * l +: 64]),
      .pixel_load(pixel_valid),
      .pixel_copy(pixel_copy),
      .pixel(pixels[10 * l +: 10]),
      .px(px_data[10 * l +: 10])
    );
  end

  // ring write queue
  nlf_clock_gate u_queue_gate (
    .clk(clk),
    .rst(rst),
    .enable(queue_data_enable),
    .test_en(test_en),
    .gclk(queue_clk)
  );

  nlf_write_queue #(
    .P(P)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .data_clk(queue_clk),
    .load(queue_load),
    .load_ring2(queue_ring2),
    .load_count(queue_count),
    .load_words(packed_words),
    .ring1_write(ring1_write),
    .ring2_write(ring2_write),
    .write_data(write_data),
    .data_enable(queue_data_enable),
    .busy(queue_busy)
  );

endmodule
