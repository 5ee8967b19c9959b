// Halo loader

module nlf_loader (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,
  input  logic          run,
  input  logic [7:0]    thresh0,
  input  logic [7:0]    thresh1,
  input  logic [7:0]    thresh2,

  // input stream
  input  logic          in_valid,
  input  logic [159:0]  in_data,
  input  logic          in_last,
  output logic          in_ready,
  input  logic          sleep,
  output logic          busy,

  // tile buffers
  output logic [1:0]    tile_done,
  output logic [1:0]    tile_set,
  output logic          tile_enable,
  input  logic [1:0]    tile_full,
  output logic [3:0]    tile_wr_ce,
  output logic [15:0]   tile_wr_addr,
  output logic [255:0]  tile_wr_data,

  // header queue
  output logic          hdr_push,
  output logic [24:0]   hdr_data,
  input  logic          hdr_room,

  output logic          err_framing,
  output logic          err_column
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_DECODE = 3'd1;
  localparam logic [2:0] PHASE_LOOKUP = 3'd2;
  localparam logic [2:0] PHASE_COMPARE = 3'd3;
  localparam logic [2:0] PHASE_START = 3'd4;
  localparam logic [2:0] PHASE_TOP = 3'd5;
  localparam logic [2:0] PHASE_BODY = 3'd6;
  localparam logic [2:0] PHASE_FLUSH = 3'd7;

  localparam int STORE_COLUMNS = 30;

  // framing
  logic          head_valid;
  logic          head_header;
  logic          head_last;
  logic [159:0]  head_data;
  logic          pop;
  logic          header_allowed;
  logic          framer_busy;

  // block control
  logic [2:0]    phase;
  logic [2:0]    phase_next;
  logic          phase_idle;
  logic          phase_body;
  logic [24:0]   header;
  logic [7:0]    block_column;
  logic [7:0]    block_row;
  logic [7:0]    block_qp;
  logic          buffer;
  logic          next_buffer;
  logic          column_ok;
  logic          above_ok;
  logic          left_ok;
  logic          pad_mode;
  logic          pad_zero;
  logic          header_take;
  logic          flush_done;
  logic          push_pulse;
  logic          column_pulse;
  logic [1:0]    done_pulse;
  logic [1:0]    block_set;
  logic          block_enable;

  // neighbour lookup
  logic          tag_valid;
  logic [7:0]    tag_row;
  logic          left_valid;
  logic [7:0]    left_column;
  logic [7:0]    left_row;
  logic          store_record;
  logic [4:0]    lookup_column;
  logic          column_in_range;
  logic          row_nonzero;
  logic          column_nonzero;
  logic          tag_hit_valid;
  logic [7:0]    tag_hit_row;
  logic [7:0]    row_above;
  logic [7:0]    column_left;

  // halo row-store access
  logic [9:0]    column_base;
  logic [9:0]    store_address;
  logic [3:0]    store_word;
  logic [1:0]    read_row;
  logic          read_done;
  logic          read_issue;
  logic          store_write;
  logic          store_access;
  logic [3:0]    store_ce;
  logic          store_we;
  logic [7:0]    store_addr;
  logic [63:0]   store_wdata;
  logic [59:0]   store_pixels;
  logic [63:0]   store_word_data;

  // returned row-store words
  logic [2:0]    return_valid;
  logic [3:0]    return_word [3];
  logic [1:0]    return_row [3];
  logic [199:0]  window;
  logic          emit_valid;
  logic [1:0]    emit_beat;
  logic [1:0]    emit_row;
  logic [7:0]    emit_address;
  logic [159:0]  top_beat;
  logic          top_final;

  // beat source
  logic [5:0]    source_row;
  logic          source_first;
  logic          source_bottom;
  logic          source_stored;
  logic [1:0]    source_beat;
  logic [7:0]    source_address;
  logic          first_copies;
  logic          body_final;
  logic          take_top;
  logic          take_body;
  logic          take;
  logic [159:0]  take_data;
  logic [1:0]    take_beat;
  logic [7:0]    take_address;
  logic          take_quad;
  logic          take_top_copies;
  logic          take_store;
  logic [1:0]    take_last_step;

  // beat in work
  logic          beat_valid;
  logic [1:0]    beat_step;
  logic [1:0]    beat_last_step;
  logic [1:0]    beat_index;
  logic [2:0]    tile_select;
  logic [10:0]   store_select;
  logic [3:0]    left_select;
  logic          beat_quad;
  logic          beat_top_copies;
  logic          beat_store;
  logic          beat_final;
  logic          beat_free;
  logic [7:0]    tile_address;
  logic [159:0]  current;
  logic [159:0]  previous;
  logic          tile_write;
  logic          left_shift;
  logic [119:0]  left_head;
  logic [29:0]   left_entry;
  logic [29:0]   left_border;
  logic [127:0]  tile_word_even;
  logic [127:0]  tile_word_odd;

  // tile write registers
  logic [3:0]    tile_ce;
  logic [7:0]    tile_addr;
  logic [255:0]  tile_data;

  assign block_column = header[7:0];
  assign block_row = header[15:8];
  assign block_qp = header[23:16];

  // Frame the input stream
  assign header_allowed = run & hdr_room & ~tile_full[next_buffer];

  nlf_loader_framer u_framer (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_last(in_last),
    .in_ready(in_ready),
    .header_allowed(header_allowed),
    .sleep(sleep),
    .header_pushed(push_pulse),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_last(head_last),
    .head_data(head_data),
    .pop(pop),
    .framing_error(err_framing),
    .busy(framer_busy)
  );

  // Sequence one block
  // The idle and body phases also have flags of their own, because they decide the pop
  // that the framer needs early in the cycle.
  assign header_take = phase_idle & head_valid & head_header;
  assign flush_done = (phase == PHASE_FLUSH) & ~beat_valid & ~(|tile_ce) & ~(|store_ce);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (header_take) begin
          phase_next = PHASE_DECODE;
        end
      end
      PHASE_DECODE: begin
        phase_next = PHASE_LOOKUP;
      end
      PHASE_LOOKUP: begin
        phase_next = PHASE_COMPARE;
      end
      PHASE_COMPARE: begin
        phase_next = PHASE_START;
      end
      PHASE_START: begin
        phase_next = above_ok ? PHASE_TOP : PHASE_BODY;
      end
      PHASE_TOP: begin
        if (take_top && top_final) begin
          phase_next = PHASE_BODY;
        end
      end
      PHASE_BODY: begin
        if (take_body && body_final) begin
          phase_next = PHASE_FLUSH;
        end
      end
      PHASE_FLUSH: begin
        if (flush_done) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      phase_idle <= 1'b1;
      phase_body <= 1'b0;
    end else begin
      phase <= phase_next;
      phase_idle <= phase_next == PHASE_IDLE;
      phase_body <= phase_next == PHASE_BODY;
    end
  end

  // Take the header and pick the buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      header <= '0;
      lookup_column <= 5'd0;
      buffer <= 1'b0;
      next_buffer <= 1'b0;
    end else if (header_take) begin
      header <= head_data[24:0];
      lookup_column <= head_data[4:0];
      buffer <= next_buffer;
      next_buffer <= ~next_buffer;
    end
  end

  // Pad a short block, with zeros if it ended on its header
  always_ff @(posedge clk) begin
    if (rst) begin
      pad_mode <= 1'b0;
      pad_zero <= 1'b0;
    end else if (header_take) begin
      pad_mode <= head_last;
      pad_zero <= head_last;
    end else if (take_body && !pad_mode && head_last) begin
      pad_mode <= 1'b1;
    end
  end

  // Look up both neighbours
  nlf_loader_tags u_tags (
    .clk(clk),
    .rst(rst),
    .write(store_record),
    .write_column(lookup_column),
    .write_row(block_row),
    .read_load(phase == PHASE_DECODE),
    .read_column(lookup_column),
    .read_valid(tag_valid),
    .read_row(tag_row)
  );

  // Decode the header, read the tag, then compare positions
  always_ff @(posedge clk) begin
    if (phase == PHASE_DECODE) begin
      column_in_range <= block_column < 8'(STORE_COLUMNS);
      row_nonzero <= block_row != 8'd0;
      column_nonzero <= block_column != 8'd0;
      row_above <= block_row - 8'd1;
      column_left <= block_column - 8'd1;
      column_base <= 10'(block_column[4:0]) * 10'd11;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_LOOKUP) begin
      tag_hit_valid <= tag_valid;
      tag_hit_row <= tag_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_ok <= 1'b0;
      above_ok <= 1'b0;
      left_ok <= 1'b0;
      block_set <= 2'd0;
      block_enable <= 1'b0;
    end else if (phase == PHASE_DECODE) begin
      block_set <= 2'(block_qp >= thresh0) + 2'(block_qp >= thresh1) + 2'(block_qp >= thresh2);
      block_enable <= header[24];
    end else if (phase == PHASE_COMPARE) begin
      column_ok <= column_in_range;
      above_ok <= column_in_range & row_nonzero & tag_hit_valid & (tag_hit_row == row_above);
      left_ok <= column_in_range & column_nonzero & left_valid & (left_column == column_left) & (left_row == block_row);
    end
  end

  // Claim both stores for this block, or flag an unstored column
  assign store_record = (phase == PHASE_START) & column_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pulse <= 1'b0;
      column_pulse <= 1'b0;
      done_pulse <= 2'd0;
    end else begin
      push_pulse <= header_take;
      column_pulse <= (phase == PHASE_START) & ~column_ok;
      done_pulse <= flush_done ? {buffer, ~buffer} : 2'd0;
    end
  end

  // Step through the row store, 11 words a block column and 330 a stored row
  assign read_issue = (phase == PHASE_TOP) & ~read_done;
  assign store_access = read_issue | store_write;

  always_ff @(posedge clk) begin
    if (phase == PHASE_START || (take_top && top_final)) begin
      store_address <= column_base;
      store_word <= 4'd0;
    end else if (store_access) begin
      if (store_word == 4'd10) begin
        store_address <= store_address + 10'd320;
        store_word <= 4'd0;
      end else begin
        store_address <= store_address + 10'd1;
        store_word <= store_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row <= 2'd0;
      read_done <= 1'b0;
    end else if (phase == PHASE_START) begin
      read_row <= 2'd0;
      read_done <= 1'b0;
    end else if (read_issue && store_word == 4'd10) begin
      read_row <= read_row + 2'd1;
      read_done <= read_row == 2'd2;
    end
  end

  // Register the row-store request
  always_ff @(posedge clk) begin
    if (rst) begin
      store_ce <= 4'd0;
      store_we <= 1'b0;
    end else begin
      store_ce <= store_access ? 4'(1) << store_address[9:8] : 4'd0;
      store_we <= store_write;
    end
  end

  always_ff @(posedge clk) begin
    if (store_access) begin
      store_addr <= store_address[7:0];
    end
    if (store_write) begin
      store_wdata <= store_word_data;
    end
  end

  nlf_loader_row_store u_row_store (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .ce(store_ce),
    .we(store_we),
    .addr(store_addr),
    .wdata(store_wdata),
    .pixels(store_pixels)
  );

  // Follow each read to its data, two cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    return_word[0] <= store_word;
    return_row[0] <= read_row;
    return_word[1] <= return_word[0];
    return_row[1] <= return_row[0];
    return_word[2] <= return_word[1];
    return_row[2] <= return_row[1];
  end

  // Collect six-pixel words into 16-pixel beats. After words 2, 5, 7 and 10 the
  // window holds pixels 0, 16, 32 and 48 onwards at pixel offset 2, 0, 4 and 2.
  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      window <= {store_pixels, window[199:60]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= return_valid[2] & (return_word[2] == 4'd2 | return_word[2] == 4'd5 | return_word[2] == 4'd7 | return_word[2] == 4'd10);
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      emit_row <= return_row[2];
      case (return_word[2])
        4'd2: emit_beat <= 2'd0;
        4'd5: emit_beat <= 2'd1;
        4'd7: emit_beat <= 2'd2;
        default: emit_beat <= 2'd3;
      endcase
      case (return_word[2])
        4'd5: emit_address <= 8'(return_row[2]) * 8'd3;
        4'd7: emit_address <= 8'(return_row[2]) * 8'd3 + 8'd1;
        default: emit_address <= 8'(return_row[2]) * 8'd3 + 8'd2;
      endcase
    end
  end

  always_comb begin
    case (emit_beat)
      2'd1: top_beat = window[159:0];
      2'd2: top_beat = window[199:40];
      default: top_beat = window[179:20];
    endcase
  end

  assign top_final = (emit_row == 2'd2) & (emit_beat == 2'd3);

  // Count the block's own beats. The source address is the tile address of the
  // beat's first write, three a tile row, one less than the row's base at beat 0.
  assign first_copies = source_first & ~above_ok;
  assign body_final = source_bottom & (source_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (phase == PHASE_START) begin
      source_row <= 6'd0;
      source_first <= 1'b1;
      source_bottom <= 1'b0;
      source_stored <= 1'b0;
      source_beat <= 2'd0;
      source_address <= above_ok ? 8'd8 : 8'd255;
    end else if (take_body) begin
      source_beat <= source_beat + 2'd1;
      if (source_beat != 2'd3) begin
        source_address <= source_address + 8'd1;
      end else begin
        source_row <= source_row + 6'd1;
        source_first <= 1'b0;
        source_bottom <= source_row == 6'd62;
        source_stored <= column_ok & (source_row >= 6'd60);
        if (first_copies) begin
          source_address <= 8'd11;
        end
      end
    end
  end

  // Pick the next beat: a row-store beat, a block beat or a padding beat
  assign take_top = (phase == PHASE_TOP) & emit_valid;
  assign take_body = phase_body & beat_free & (pad_mode | (head_valid & ~head_header));
  assign take = take_top | take_body;
  assign pop = head_valid & ((phase_idle & head_header) | (phase_body & beat_free & ~pad_mode & ~head_header));

  always_comb begin
    if (phase == PHASE_TOP) begin
      take_data = top_beat;
    end else if (!pad_mode) begin
      take_data = head_data;
    end else if (pad_zero) begin
      take_data = '0;
    end else begin
      take_data = current;
    end
  end

  // A beat of block row 0 without the block above fills tile rows 0 to 3, and a
  // beat of block row 63 fills rows 66 to 69, one tile write a cycle.
  assign take_beat = phase == PHASE_TOP ? emit_beat : source_beat;
  assign take_address = phase == PHASE_TOP ? emit_address : source_address;
  assign take_quad = phase != PHASE_TOP & (first_copies | source_bottom);
  assign take_top_copies = phase != PHASE_TOP & first_copies;
  assign take_store = phase != PHASE_TOP & source_stored;

  always_comb begin
    if (take_quad && take_beat != 2'd0) begin
      take_last_step = 2'd3;
    end else if (take_store) begin
      take_last_step = take_beat == 2'd0 ? 2'd1 : 2'd2;
    end else begin
      take_last_step = 2'd0;
    end
  end

  // Work on one beat for one to four cycles, with the free flag ahead in a register
  assign beat_final = beat_step == beat_last_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_step <= 2'd0;
      beat_free <= 1'b1;
    end else if (take) begin
      beat_valid <= 1'b1;
      beat_step <= 2'd0;
      beat_free <= take_last_step == 2'd0;
    end else if (beat_valid) begin
      beat_valid <= ~beat_final;
      beat_step <= beat_step + 2'd1;
      beat_free <= beat_final | (beat_step + 2'd1 == beat_last_step);
    end
  end

  // Select the data of each step one-hot, apart from the control copy of the step.
  // Row-store words follow on from one beat to the next, 0-1, 2-4, 5-7 and 8-10.
  always_ff @(posedge clk) begin
    if (take) begin
      tile_select <= {take_beat == 2'd3, take_beat == 2'd2, take_beat == 2'd1};
      left_select <= 4'b0001;
      case (take_beat)
        2'd0: store_select <= 11'b000_0000_0001;
        2'd1: store_select <= 11'b000_0000_0100;
        2'd2: store_select <= 11'b000_0010_0000;
        default: store_select <= 11'b001_0000_0000;
      endcase
    end else if (beat_valid) begin
      store_select <= store_select << 1;
      if (beat_top_copies) begin
        left_select <= left_select << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_last_step <= take_last_step;
      beat_index <= take_beat;
      beat_quad <= take_quad;
      beat_top_copies <= take_top_copies;
      beat_store <= take_store;
      previous <= current;
      current <= take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tile_address <= take_address;
    end else if (tile_write) begin
      tile_address <= tile_address + 8'd3;
    end
  end

  assign tile_write = beat_valid & (beat_index != 2'd0) & (beat_quad | beat_step == 2'd0);
  assign store_write = beat_valid & beat_store & (beat_step != 2'd3) & (beat_index != 2'd0 | beat_step != 2'd2);
  assign left_shift = beat_valid & column_ok & (beat_index == 2'd3) & (beat_top_copies | beat_step == 2'd0);

  // Keep the left columns of the tile
  nlf_loader_left_store u_left_store (
    .clk(clk),
    .rst(rst),
    .shift(left_shift),
    .shift_data(current[159:130]),
    .head(left_head),
    .record(store_record),
    .record_column(block_column),
    .record_row(block_row),
    .position_valid(left_valid),
    .position_column(left_column),
    .position_row(left_row)
  );

  always_comb begin
    left_entry = '0;
    for (int i = 0; i < 4; i++) begin
      left_entry = left_entry | ({30{left_select[i]}} & left_head[30 * i +: 30]);
    end
  end
  assign left_border = left_ok ? left_entry : {3{previous[9:0]}};

  // Assemble the two tile words of a beat, 24 tile columns, 12 pixels a word
  assign tile_word_even = ({128{tile_select[0]}} & {8'd0, previous[89:0], left_border})
                        | ({128{tile_select[1]}} & {8'd0, current[9:0], previous[159:50]})
                        | ({128{tile_select[2]}} & {8'd0, current[89:0], previous[159:130]});
  assign tile_word_odd = ({128{tile_select[0]}} & {8'd0, current[49:0], previous[159:90]})
                       | ({128{tile_select[1]}} & {8'd0, current[129:10]})
                       | ({128{tile_select[2]}} & {28'd0, {3{current[159:150]}}, current[159:90]});

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_ce <= 4'd0;
    end else begin
      tile_ce <= tile_write ? {buffer, buffer, ~buffer, ~buffer} : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_write) begin
      tile_addr <= tile_address;
      tile_data <= {tile_word_odd, tile_word_even};
    end
  end

  // Assemble row-store words, six pixels each, by word of the stored row
  assign store_word_data = ({64{store_select[0] | store_select[8]}} & {4'd0, current[59:0]})
                         | ({64{store_select[1] | store_select[9]}} & {4'd0, current[119:60]})
                         | ({64{store_select[2]}} & {4'd0, current[19:0], previous[159:120]})
                         | ({64{store_select[3]}} & {4'd0, current[79:20]})
                         | ({64{store_select[4]}} & {4'd0, current[139:80]})
                         | ({64{store_select[5]}} & {4'd0, current[39:0], previous[159:140]})
                         | ({64{store_select[6]}} & {4'd0, current[99:40]})
                         | ({64{store_select[7]}} & {4'd0, current[159:100]})
                         | ({64{store_select[10]}} & {24'd0, current[159:120]});

  // Drive the outputs
  assign tile_done = done_pulse;
  assign tile_set = block_set;
  assign tile_enable = block_enable;
  assign tile_wr_ce = tile_ce;
  assign tile_wr_addr = {tile_addr, tile_addr};
  assign tile_wr_data = tile_data;
  assign hdr_push = push_pulse;
  assign hdr_data = header;
  assign err_column = column_pulse;

  assign busy = framer_busy | (phase != PHASE_IDLE) | beat_valid | (|tile_ce) | (|store_ce) | push_pulse | (|done_pulse) | column_pulse;

  // Check the beat stage is free for a row-store beat and that headers arrive in order
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!take_top || beat_free);
      assert (!(phase == PHASE_IDLE && head_valid && !head_header));
      assert (!(phase == PHASE_BODY && !pad_mode && head_valid && head_header));
    end
  end

endmodule
