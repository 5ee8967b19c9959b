// NLF tile reads, layer-1 windows and centre pixels

module nlf_tile_window #(
  parameter int P = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  store_clk,
  input  logic                  pixel_clk,

  // tile buffers
  input  logic [1:0]            block_enable,
  input  logic [1:0]            l1_todo,
  output logic                  l1_clear,
  output logic                  l1_clear_buf,
  output logic [1:0]            l1_inflight,
  output logic [3:0]            tile_rd_ce,
  output logic [31:0]           tile_rd_addr,
  input  logic [511:0]          tile_rd_data,

  // layer-1 windows for the sequencer
  output logic                  ready,
  output logic [1:0]            head_buf,
  output logic [3:0]            head_split,
  output logic [3:0]            head_count,
  output logic                  head_block,
  input  logic                  claim,
  input  logic                  release_valid,
  input  logic [1:0]            release_buf,

  // operand rows
  input  logic [1:0]            select_buf,
  input  logic [1:0]            select_row,
  output logic [8*(P+4)-1:0]    row_bytes,

  // centre pixels of layer-3 and copy groups
  input  logic                  centre_request,
  input  logic                  centre_copy,
  output logic                  centre_clear,
  output logic                  centre_clear_buf,
  output logic [1:0]            centre_inflight,
  output logic                  pixel_valid,
  output logic                  pixel_copy,
  output logic [3:0]            pixel_count,
  output logic [10*P-1:0]       pixels,

  output logic                  store_enable,
  output logic                  pixel_enable
);

  localparam int SLOTS = P + 4;
  localparam int L1_PIXELS = 4624;
  localparam int L3_PIXELS = 4096;
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] USED = 2'd3;

  // layer-1 group position, x = 12 k + o
  logic        block;
  logic [6:0]  y;
  logic [6:0]  x;
  logic [2:0]  k;
  logic [3:0]  o;
  logic [12:0] remaining;
  logic [3:0]  count;
  logic [3:0]  split;
  logic [6:0]  row_left;

  // layer-1 fill
  logic        filling;
  logic [1:0]  fill_buf;
  logic [1:0]  fill_row;
  logic        fill_block;
  logic [6:0]  fill_y;
  logic [2:0]  fill_k;
  logic [3:0]  fill_o;
  logic [3:0]  fill_split;
  logic        fill_start;
  logic        fill_free;
  logic        skip;
  logic        l1_go;
  logic [7:0]  l1_row_addr;
  logic [7:0]  l1_addr_low;
  logic [7:0]  l1_addr_high;

  // window buffers
  logic [1:0]  state [3];
  logic [3:0]  meta_split [3];
  logic [3:0]  meta_count [3];
  logic        meta_block [3];
  logic [1:0]  head;

  // layer-1 returns
  logic        return_valid [3];
  logic [1:0]  return_buf [3];
  logic [1:0]  return_row [3];
  logic        return_block [3];
  logic        return_parity [2];
  logic [3:0]  return_o [2];
  logic [3:0]  return_split [2];
  logic        return_done [3];
  logic [3:0]  pick_low;
  logic [3:0]  pick_high;
  logic [17:0] slot_pick [SLOTS];
  logic [127:0] chunk_low;
  logic [127:0] chunk_high;
  logic [9:0]  chunk [24];
  logic [7:0]  slot_value [SLOTS];
  logic [7:0]  store [3][3][SLOTS];
  logic        row_pick [3][3];

  // centre position, x + 3 = 12 k + o
  logic        centre_block;
  logic [5:0]  centre_y;
  logic [6:0]  centre_x;
  logic [2:0]  centre_k;
  logic [3:0]  centre_o;
  logic [12:0] centre_remaining;
  logic [3:0]  centre_count;
  logic [3:0]  centre_split;
  logic [6:0]  centre_row_left;
  logic [7:0]  centre_row_addr;
  logic [7:0]  centre_addr_low;
  logic [7:0]  centre_addr_high;
  logic [7:0]  centre_next_addr;

  // centre stages, each with the fields that it or a later stage uses
  logic        stage_valid [5];
  logic        stage_copy [5];
  logic [3:0]  stage_count [5];
  logic        stage_block [4];
  logic [3:0]  stage_split [4];
  logic        stage_parity [3];
  logic [3:0]  stage_o [3];
  logic [5:0]  second_y;
  logic        second_read;
  logic [1:0]  centre_use;
  logic [127:0] centre_low;
  logic [127:0] centre_high;
  logic [9:0]  centre_chunk [24];
  logic [127:0] centre_word0;
  logic [9:0]  first_pixel [P];
  logic [9:0]  second_pixel [P];
  logic [9:0]  pixel_q [P];

  // lanes of the layer-1 group at the position
  assign row_left = 7'd68 - x;
  assign count = (remaining < 13'(P)) ? remaining[3:0] : 4'(P);
  assign split = ({3'd0, count} > row_left) ? row_left[3:0] : count;

  // start a fill, or pass over a block with enable 0
  assign skip = l1_todo[block] & ~block_enable[block];
  always_comb begin
    fill_free = 1'b0;
    for (int b = 0; b < 3; b++) begin
      if (fill_buf == 2'(b)) begin
        fill_free = state[b] == EMPTY;
      end
    end
  end

  assign fill_start = ~filling & fill_free & l1_todo[block] & block_enable[block];
  assign l1_clear = skip | (fill_start & (remaining == 13'(count)));
  assign l1_clear_buf = block;

  always_ff @(posedge clk) begin
    if (rst) begin
      block <= 1'b0;
      y <= 7'd0;
      x <= 7'd0;
      k <= 3'd0;
      o <= 4'd0;
      remaining <= 13'(L1_PIXELS);
    end else if (skip) begin
      block <= ~block;
    end else if (fill_start) begin
      if (remaining == 13'(count)) begin
        block <= ~block;
        y <= 7'd0;
        x <= 7'd0;
        k <= 3'd0;
        o <= 4'd0;
        remaining <= 13'(L1_PIXELS);
      end else begin
        remaining <= remaining - 13'(P);
        if (x + 7'(P) >= 7'd68) begin
          x <= x + 7'(P) - 7'd68;
          y <= y + 7'd1;
          k <= 3'd0;
          o <= 4'(x + 7'(P) - 7'd68);
        end else begin
          x <= x + 7'(P);
          if (5'(o) + 5'(P) >= 5'd12) begin
            k <= k + 3'd1;
            o <= o + 4'(P) - 4'd12;
          end else begin
            o <= o + 4'(P);
          end
        end
      end
    end
  end

  // issue the three row reads of a window
  assign l1_go = filling & ~centre_use[fill_block];

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      fill_buf <= 2'd0;
      fill_row <= 2'd0;
      fill_block <= 1'b0;
      fill_y <= 7'd0;
      fill_k <= 3'd0;
      fill_o <= 4'd0;
      fill_split <= 4'd0;
    end else if (fill_start) begin
      filling <= 1'b1;
      fill_row <= 2'd0;
      fill_block <= block;
      fill_y <= y;
      fill_k <= k;
      fill_o <= o;
      fill_split <= split;
    end else if (l1_go) begin
      fill_row <= fill_row + 2'd1;
      if (fill_row == 2'd2) begin
        filling <= 1'b0;
        fill_buf <= (fill_buf == 2'd2) ? 2'd0 : fill_buf + 2'd1;
      end
    end
  end

  // Word k of a tile row is in macro k mod 2 at 3 y + k / 2. Word k + 1 of row y is word 0
  // of row y + 1 when k = 5, which gives the second segment of a group that crosses a row.
  assign l1_row_addr = 8'(3 * (32'(fill_y) + 32'(fill_row)));
  assign l1_addr_low = l1_row_addr + 8'(fill_k[2:1]);
  assign l1_addr_high = l1_row_addr + 8'(fill_k[2:1]) + 8'(fill_k[0]);

  // window metadata, taken at fill start
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 3; b++) begin
        meta_split[b] <= 4'd0;
        meta_count[b] <= 4'd0;
        meta_block[b] <= 1'b0;
      end
    end else if (fill_start) begin
      meta_split[fill_buf] <= split;
      meta_count[fill_buf] <= count;
      meta_block[fill_buf] <= block;
    end
  end

  // buffer states
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 3; b++) begin
        state[b] <= EMPTY;
      end
      head <= 2'd0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (fill_start && (fill_buf == 2'(b))) begin
          state[b] <= FILL;
        end else if (return_valid[2] && return_done[2] && (return_buf[2] == 2'(b))) begin
          state[b] <= READY;
        end else if (claim && (head == 2'(b))) begin
          state[b] <= USED;
        end else if (release_valid && (release_buf == 2'(b))) begin
          state[b] <= EMPTY;
        end
      end
      if (claim) begin
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
      end
    end
  end

  always_comb begin
    ready = 1'b0;
    head_split = 4'd0;
    head_count = 4'd0;
    head_block = 1'b0;
    for (int b = 0; b < 3; b++) begin
      if (head == 2'(b)) begin
        ready = state[b] == READY;
        head_split = meta_split[b];
        head_count = meta_count[b];
        head_block = meta_block[b];
      end
    end
  end

  assign head_buf = head;

  // track layer-1 reads until their data arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        return_valid[i] <= 1'b0;
        return_buf[i] <= 2'd0;
        return_row[i] <= 2'd0;
        return_block[i] <= 1'b0;
        return_done[i] <= 1'b0;
      end
      for (int i = 0; i < 2; i++) begin
        return_parity[i] <= 1'b0;
        return_o[i] <= 4'd0;
        return_split[i] <= 4'd0;
      end
    end else begin
      return_valid[0] <= l1_go;
      return_buf[0] <= fill_buf;
      return_row[0] <= fill_row;
      return_block[0] <= fill_block;
      return_parity[0] <= fill_k[0];
      return_o[0] <= fill_o;
      return_split[0] <= fill_split;
      return_done[0] <= fill_row == 2'd2;
      for (int i = 1; i < 3; i++) begin
        return_valid[i] <= return_valid[i - 1];
        return_buf[i] <= return_buf[i - 1];
        return_row[i] <= return_row[i - 1];
        return_block[i] <= return_block[i - 1];
        return_done[i] <= return_done[i - 1];
      end
      return_parity[1] <= return_parity[0];
      return_o[1] <= return_o[0];
      return_split[1] <= return_split[0];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      l1_inflight[b] = filling & (fill_block == 1'(b));
      for (int i = 0; i < 3; i++) begin
        if (return_valid[i] && (return_block[i] == 1'(b))) begin
          l1_inflight[b] = 1'b1;
        end
      end
    end
  end

  // Decode the selects of the data a cycle ahead, one-hot, so that the tile data passes
  // only AND-OR gates. Slot s takes the pixel at position s + d, with d = o, or o + 2
  // past the first segment, where tile columns 70 and 71 hold no pixels.
  always_ff @(posedge clk) begin
    if (return_valid[1]) begin
      for (int i = 0; i < 4; i++) begin
        pick_low[i] <= 2'(i) == {return_block[1], return_parity[1]};
        pick_high[i] <= 2'(i) == {return_block[1], !return_parity[1]};
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (6'(s) >= 6'(return_split[1]) + 6'd2) begin
          slot_pick[s] <= 18'(1) << (5'(return_o[1]) + 5'd2);
        end else begin
          slot_pick[s] <= 18'(1) << return_o[1];
        end
      end
    end
  end

  // align the 24 pixels of words k and k + 1 to the window slots
  always_comb begin
    chunk_low = 128'd0;
    chunk_high = 128'd0;
    for (int i = 0; i < 4; i++) begin
      chunk_low = chunk_low | ({128{pick_low[i]}} & tile_rd_data[128 * i +: 128]);
      chunk_high = chunk_high | ({128{pick_high[i]}} & tile_rd_data[128 * i +: 128]);
    end
    for (int j = 0; j < 12; j++) begin
      chunk[j] = chunk_low[10 * j +: 10];
      chunk[j + 12] = chunk_high[10 * j +: 10];
    end
    for (int s = 0; s < SLOTS; s++) begin
      logic [7:0] pixel;
      pixel = 8'd0;
      for (int d = 0; d < 18; d++) begin
        if (s + d < 24) begin
          pixel = pixel | ({8{slot_pick[s][d]}} & chunk[s + d][9:2]);
        end
      end
      slot_value[s] = {~pixel[7], pixel[6:0]};
    end
  end

  // layer-1 window store, activations (pixel - 512) >> 2
  assign store_enable = return_valid[2];

  always_ff @(posedge store_clk) begin
    for (int b = 0; b < 3; b++) begin
      for (int r = 0; r < 3; r++) begin
        if (return_valid[2] && (return_buf[2] == 2'(b)) && (return_row[2] == 2'(r))) begin
          for (int s = 0; s < SLOTS; s++) begin
            store[b][r][s] <= slot_value[s];
          end
        end
      end
    end
  end

  // decode the row of the next operand load a cycle ahead
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      for (int r = 0; r < 3; r++) begin
        row_pick[b][r] <= (select_buf == 2'(b)) && (select_row == 2'(r));
      end
    end
  end

  always_comb begin
    row_bytes = '0;
    for (int b = 0; b < 3; b++) begin
      for (int r = 0; r < 3; r++) begin
        if (row_pick[b][r]) begin
          for (int s = 0; s < SLOTS; s++) begin
            row_bytes[8 * s +: 8] = store[b][r][s];
          end
        end
      end
    end
  end

  // centre position
  assign centre_row_left = 7'd64 - centre_x;
  assign centre_count = (centre_remaining < 13'(P)) ? centre_remaining[3:0] : 4'(P);
  assign centre_split = ({3'd0, centre_count} > centre_row_left) ? centre_row_left[3:0] : centre_count;
  assign centre_clear = centre_request & (centre_remaining == 13'(centre_count));
  assign centre_clear_buf = centre_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_block <= 1'b0;
      centre_y <= 6'd0;
      centre_x <= 7'd0;
      centre_k <= 3'd0;
      centre_o <= 4'd3;
      centre_remaining <= 13'(L3_PIXELS);
    end else if (centre_request) begin
      if (centre_remaining == 13'(centre_count)) begin
        centre_block <= ~centre_block;
        centre_y <= 6'd0;
        centre_x <= 7'd0;
        centre_k <= 3'd0;
        centre_o <= 4'd3;
        centre_remaining <= 13'(L3_PIXELS);
      end else begin
        centre_remaining <= centre_remaining - 13'(P);
        if (centre_x + 7'(P) >= 7'd64) begin
          centre_x <= centre_x + 7'(P) - 7'd64;
          centre_y <= centre_y + 6'd1;
          if (centre_x + 7'(P) >= 7'd73) begin
            centre_k <= 3'd1;
            centre_o <= 4'(centre_x + 7'(P) - 7'd73);
          end else begin
            centre_k <= 3'd0;
            centre_o <= 4'(centre_x + 7'(P) - 7'd61);
          end
        end else begin
          centre_x <= centre_x + 7'(P);
          if (5'(centre_o) + 5'(P) >= 5'd12) begin
            centre_k <= centre_k + 3'd1;
            centre_o <= centre_o + 4'(P) - 4'd12;
          end else begin
            centre_o <= centre_o + 4'(P);
          end
        end
      end
    end
  end

  // centre reads: tile row y + 3 at word k, then row y + 4 at word 0 for a second segment
  assign centre_row_addr = 8'(3 * (32'(centre_y) + 3));
  assign centre_addr_low = centre_row_addr + 8'(centre_k[2:1]);
  assign centre_addr_high = centre_row_addr + 8'(centre_k[2:1]) + 8'(centre_k[0]);
  assign centre_next_addr = 8'(3 * (32'(second_y) + 4));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      centre_use[b] = (centre_request & (centre_block == 1'(b))) | (second_read & (stage_block[0] == 1'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 5; i++) begin
        stage_valid[i] <= 1'b0;
        stage_copy[i] <= 1'b0;
        stage_count[i] <= 4'd0;
      end
      for (int i = 0; i < 4; i++) begin
        stage_block[i] <= 1'b0;
        stage_split[i] <= 4'd0;
      end
      for (int i = 0; i < 3; i++) begin
        stage_parity[i] <= 1'b0;
        stage_o[i] <= 4'd0;
      end
      second_y <= 6'd0;
      second_read <= 1'b0;
    end else begin
      stage_valid[0] <= centre_request;
      stage_copy[0] <= centre_copy;
      stage_count[0] <= centre_count;
      stage_block[0] <= centre_block;
      stage_split[0] <= centre_split;
      stage_parity[0] <= centre_k[0];
      stage_o[0] <= centre_o;
      second_y <= centre_y;
      second_read <= centre_request & (centre_split != centre_count);
      for (int i = 1; i < 5; i++) begin
        stage_valid[i] <= stage_valid[i - 1];
        stage_copy[i] <= stage_copy[i - 1];
        stage_count[i] <= stage_count[i - 1];
      end
      for (int i = 1; i < 4; i++) begin
        stage_block[i] <= stage_block[i - 1];
        stage_split[i] <= stage_split[i - 1];
      end
      for (int i = 1; i < 3; i++) begin
        stage_parity[i] <= stage_parity[i - 1];
        stage_o[i] <= stage_o[i - 1];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      centre_inflight[b] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (stage_valid[i] && (stage_block[i] == 1'(b))) begin
          centre_inflight[b] = 1'b1;
        end
      end
    end
  end

  // tile read commands, centre reads first
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_rd_ce <= 4'd0;
      tile_rd_addr <= 32'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (centre_request && (centre_block == 1'(b))) begin
          tile_rd_ce[2 * b +: 2] <= 2'b11;
          tile_rd_addr[16 * b +: 8] <= centre_k[0] ? centre_addr_high : centre_addr_low;
          tile_rd_addr[16 * b + 8 +: 8] <= centre_k[0] ? centre_addr_low : centre_addr_high;
        end else if (centre_use[b]) begin
          tile_rd_ce[2 * b +: 2] <= 2'b01;
          tile_rd_addr[16 * b +: 8] <= centre_next_addr;
          tile_rd_addr[16 * b + 8 +: 8] <= centre_next_addr;
        end else if (l1_go && (fill_block == 1'(b))) begin
          tile_rd_ce[2 * b +: 2] <= 2'b11;
          tile_rd_addr[16 * b +: 8] <= fill_k[0] ? l1_addr_high : l1_addr_low;
          tile_rd_addr[16 * b + 8 +: 8] <= fill_k[0] ? l1_addr_low : l1_addr_high;
        end else begin
          tile_rd_ce[2 * b +: 2] <= 2'b00;
        end
      end
    end
  end

  // capture the centre pixels, first segment then second
  // A second segment holds at most P - 1 pixels from column 3, so it lies in word 0.
  always_comb begin
    centre_low = 128'd0;
    centre_high = 128'd0;
    centre_word0 = 128'd0;
    for (int i = 0; i < 4; i++) begin
      if (2'(i) == {stage_block[2], stage_parity[2]}) begin
        centre_low = tile_rd_data[128 * i +: 128];
      end
      if (2'(i) == {stage_block[2], !stage_parity[2]}) begin
        centre_high = tile_rd_data[128 * i +: 128];
      end
      if (2'(i) == {stage_block[3], 1'b0}) begin
        centre_word0 = tile_rd_data[128 * i +: 128];
      end
    end
    for (int j = 0; j < 12; j++) begin
      centre_chunk[j] = centre_low[10 * j +: 10];
      centre_chunk[j + 12] = centre_high[10 * j +: 10];
    end
  end

  // pixel of each lane in either segment
  always_comb begin
    for (int l = 0; l < P; l++) begin
      first_pixel[l] = 10'd0;
      second_pixel[l] = 10'd0;
      for (int j = 0; j < 24; j++) begin
        if (5'(stage_o[2]) + 5'(l) == 5'(j)) begin
          first_pixel[l] = centre_chunk[j];
        end
      end
      for (int j = 0; j < 12; j++) begin
        if (5'(l) + 5'd3 == 5'(stage_split[3]) + 5'(j)) begin
          second_pixel[l] = centre_word0[10 * j +: 10];
        end
      end
    end
  end

  assign pixel_enable = stage_valid[2] | stage_valid[3];

  always_ff @(posedge pixel_clk) begin
    for (int l = 0; l < P; l++) begin
      if (stage_valid[2] && (4'(l) < stage_split[2])) begin
        pixel_q[l] <= first_pixel[l];
      end else if (stage_valid[3] && (4'(l) >= stage_split[3])) begin
        pixel_q[l] <= second_pixel[l];
      end
    end
  end

  assign pixel_valid = stage_valid[4];
  assign pixel_copy = stage_copy[4];
  assign pixel_count = stage_count[4];

  always_comb begin
    for (int l = 0; l < P; l++) begin
      pixels[10 * l +: 10] = pixel_q[l];
    end
  end

  // A centre read and a layer-1 read never meet on one macro.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(centre_request && second_read));
    end
  end

endmodule
