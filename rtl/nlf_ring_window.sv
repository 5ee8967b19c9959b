// NLF line-buffer ring and window store

module nlf_ring_window #(
  parameter int P = 8,
  parameter int IN_WIDTH = 68,
  parameter int OUT_WIDTH = 66,
  parameter int IN_PIXELS = 4624,
  parameter int OUT_PIXELS = 4356
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  store_clk,

  // producer writes, in pixel order
  input  logic                  write,
  input  logic [63:0]           write_data,

  // windows for the sequencer
  output logic                  ready,
  output logic                  head_buf,
  output logic [3:0]            head_split,
  output logic [3:0]            head_count,
  output logic                  head_last,
  input  logic                  claim,
  input  logic                  release_valid,
  input  logic                  release_buf,
  output logic [12:0]           low,

  // operand rows
  input  logic                  select_buf,
  input  logic [1:0]            select_row,
  output logic [64*(P+4)-1:0]   row_words,

  output logic                  store_enable
);

  localparam int SLOTS = P + 4;
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] USED = 2'd3;

  // group position
  logic [12:0] base;
  logic [12:0] line;
  logic [6:0]  x;
  logic [12:0] remaining;
  logic [3:0]  count;
  logic [3:0]  split;
  logic [6:0]  row_left;

  // fill
  logic        filling;
  logic        fill_buf;
  logic        segment;
  logic [1:0]  row;
  logic [3:0]  column;
  logic [3:0]  last_column;
  logic [12:0] index;
  logic [12:0] row_start;
  logic [3:0]  fill_split;
  logic [3:0]  fill_count;
  logic        fill_start;
  logic        fill_done;
  logic [12:0] written;
  logic [12:0] written_ahead;
  logic        word_written;
  logic        read_go;
  logic [3:0]  read_slot;

  // buffers
  logic [1:0]  state [2];
  logic [3:0]  meta_split [2];
  logic [3:0]  meta_count [2];
  logic        meta_last [2];
  logic        head;

  // returns
  logic        return_valid [3];
  logic        return_buf [3];
  logic [1:0]  return_row [3];
  logic [3:0]  return_slot [3];
  logic        return_done [3];

  // macro port
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  logic [63:0] store [2][3][SLOTS];
  logic        row_pick [2][3];

  // lanes of the group at the position
  assign row_left = 7'(OUT_WIDTH) - x;
  assign count = (remaining < 13'(P)) ? remaining[3:0] : 4'(P);
  assign split = ({3'd0, count} > row_left) ? row_left[3:0] : count;
  assign low = line + 13'(x);

  // read a word only once the producer has written it
  assign written_ahead = written - index;
  assign word_written = (written_ahead != 13'd0) & ~written_ahead[12];
  assign read_go = filling & word_written & ~write;
  assign last_column = segment ? (fill_count - fill_split + 4'd1) : (fill_split + 4'd1);
  assign read_slot = segment ? (fill_split + 4'd2 + column) : column;
  assign fill_start = ~filling & (state[fill_buf] == EMPTY);
  assign fill_done = read_go & (column == last_column) & (row == 2'd2) & (segment | (fill_split == fill_count));

  // fill state
  always_ff @(posedge clk) begin
    if (rst) begin
      base <= 13'd0;
      line <= 13'd0;
      x <= 7'd0;
      remaining <= 13'(OUT_PIXELS);
      filling <= 1'b0;
      fill_buf <= 1'b0;
      segment <= 1'b0;
      row <= 2'd0;
      column <= 4'd0;
      index <= 13'd0;
      row_start <= 13'd0;
      fill_split <= 4'd0;
      fill_count <= 4'd0;
    end else if (fill_start) begin
      filling <= 1'b1;
      segment <= 1'b0;
      row <= 2'd0;
      column <= 4'd0;
      index <= low;
      row_start <= low;
      fill_split <= split;
      fill_count <= count;
    end else if (read_go) begin
      if (column != last_column) begin
        column <= column + 4'd1;
        index <= index + 13'd1;
      end else if (row != 2'd2) begin
        column <= 4'd0;
        row <= row + 2'd1;
        row_start <= row_start + 13'(IN_WIDTH);
        index <= row_start + 13'(IN_WIDTH);
      end else if (!segment && (fill_split != fill_count)) begin
        column <= 4'd0;
        row <= 2'd0;
        segment <= 1'b1;
        row_start <= line + 13'(IN_WIDTH);
        index <= line + 13'(IN_WIDTH);
      end else begin
        filling <= 1'b0;
        fill_buf <= ~fill_buf;
        if (remaining == 13'(fill_count)) begin
          base <= base + 13'(IN_PIXELS);
          line <= base + 13'(IN_PIXELS);
          x <= 7'd0;
          remaining <= 13'(OUT_PIXELS);
        end else begin
          remaining <= remaining - 13'(P);
          if (x + 7'(P) >= 7'(OUT_WIDTH)) begin
            x <= x + 7'(P) - 7'(OUT_WIDTH);
            line <= line + 13'(IN_WIDTH);
          end else begin
            x <= x + 7'(P);
          end
        end
      end
    end
  end

  // window metadata, taken at fill start
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        meta_split[b] <= 4'd0;
        meta_count[b] <= 4'd0;
        meta_last[b] <= 1'b0;
      end
    end else if (fill_start) begin
      meta_split[fill_buf] <= split;
      meta_count[fill_buf] <= count;
      meta_last[fill_buf] <= remaining == 13'(count);
    end
  end

  // buffer states
  always_ff @(posedge clk) begin
    if (rst) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      head <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_start && (fill_buf == 1'(b))) begin
          state[b] <= FILL;
        end else if (return_valid[2] && return_done[2] && (return_buf[2] == 1'(b))) begin
          state[b] <= READY;
        end else if (claim && (head == 1'(b))) begin
          state[b] <= USED;
        end else if (release_valid && (release_buf == 1'(b))) begin
          state[b] <= EMPTY;
        end
      end
      if (claim) begin
        head <= ~head;
      end
    end
  end

  assign ready = state[head] == READY;
  assign head_buf = head;
  assign head_split = meta_split[head];
  assign head_count = meta_count[head];
  assign head_last = meta_last[head];

  // macro commands, writes first
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 8'd0;
      written <= 13'd0;
    end else begin
      ram_ce <= write | read_go;
      ram_we <= write;
      ram_addr <= write ? written[7:0] : index[7:0];
      if (write) begin
        written <= written + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      ram_wdata <= write_data;
    end
  end

  nlf_sram_256x64 u_ring (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // track reads until their data arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        return_valid[i] <= 1'b0;
        return_buf[i] <= 1'b0;
        return_row[i] <= 2'd0;
        return_slot[i] <= 4'd0;
        return_done[i] <= 1'b0;
      end
    end else begin
      return_valid[0] <= read_go;
      return_buf[0] <= fill_buf;
      return_row[0] <= row;
      return_slot[0] <= read_slot;
      return_done[0] <= fill_done;
      for (int i = 1; i < 3; i++) begin
        return_valid[i] <= return_valid[i - 1];
        return_buf[i] <= return_buf[i - 1];
        return_row[i] <= return_row[i - 1];
        return_slot[i] <= return_slot[i - 1];
        return_done[i] <= return_done[i - 1];
      end
    end
  end

  // window store
  assign store_enable = return_valid[2];

  always_ff @(posedge store_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 3; r++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (return_valid[2] && (return_buf[2] == 1'(b)) && (return_row[2] == 2'(r)) && (return_slot[2] == 4'(s))) begin
            store[b][r][s] <= ram_rdata;
          end
        end
      end
    end
  end

  // operand row, decoded a cycle ahead
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 3; r++) begin
        row_pick[b][r] <= (select_buf == 1'(b)) && (select_row == 2'(r));
      end
    end
  end

  always_comb begin
    row_words = '0;
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 3; r++) begin
        if (row_pick[b][r]) begin
          for (int s = 0; s < SLOTS; s++) begin
            row_words[64 * s +: 64] = store[b][r][s];
          end
        end
      end
    end
  end

  // The producer must never overwrite a word that a window still has to read.
  always_ff @(posedge clk) begin
    if (!rst && write) begin
      assert ((written - low) < 13'd256 || (written - low) > 13'd4096);
    end
  end

endmodule
