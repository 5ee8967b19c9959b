// Output packer

module nlf_packer
  import nlf_pkg::*;
#(
  parameter int P = 8
) (
  input  logic              clk,
  input  logic              rst,

  // headers from the loader
  input  logic              hdr_push,
  input  logic [24:0]       hdr_data,
  output logic              hdr_room,

  // pixels from the core
  input  logic              px_valid,
  input  logic [3:0]        px_count,
  input  logic [10*P-1:0]   px_data,
  output logic [4:0]        px_credit,

  // output stream
  output logic              out_valid,
  input  logic              out_ready,
  output logic [159:0]      out_data,
  output logic              out_last,

  output logic              block_sent,
  output logic              busy
);

  localparam int ROWS = PACK_SLOTS / 16;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int SLOT_BITS = $clog2(PACK_SLOTS);

  // header queue
  logic [24:0] header_queue [4];
  logic [1:0]  header_write;
  logic [1:0]  header_read;
  logic [2:0]  header_count;
  logic        header_pop;

  // pixel buffer, one 16-pixel row a beat
  logic [159:0]          pixel_row [ROWS];
  logic [SLOT_BITS-1:0]  pixel_write;
  logic [ROW_BITS-1:0]   pixel_read;
  logic [SLOT_BITS:0]    pixel_count;
  logic [159:0]          rotated;
  logic [PACK_SLOTS-1:0] count_mask;
  logic [2*PACK_SLOTS-1:0] shifted_mask;
  logic [PACK_SLOTS-1:0] write_mask;
  logic                  row_pop;

  // beat sequence, 0 for the header and 1 to 256 for the pixel beats
  logic [8:0]   beat;
  logic         fill;
  logic [159:0] fill_data;
  logic         fill_last;
  logic         fill_pixel;

  // two stage entries ahead of the output registers
  logic [159:0] stage_data [2];
  logic [1:0]   stage_last;
  logic [1:0]   stage_pixel;
  logic [1:0]   stage_valid;
  logic         stage_head;
  logic         stage_tail;
  logic         out_open;
  logic         move;
  logic         taken;
  logic         out_pixel;

  // push and pop headers
  assign hdr_room = header_count != 3'd4;
  assign header_pop = fill & (beat == 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      header_write <= '0;
      header_read <= '0;
      header_count <= '0;
    end else begin
      header_write <= header_write + {1'b0, hdr_push};
      header_read <= header_read + {1'b0, header_pop};
      header_count <= header_count + {2'b00, hdr_push} - {2'b00, header_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_push) begin
      header_queue[header_write] <= hdr_data;
    end
  end

  // align the incoming lanes to the write pointer
  always_comb begin
    rotated = '0;
    for (int c = 0; c < 16; c++) begin
      for (int l = 0; l < P; l++) begin
        if (4'(c) - pixel_write[3:0] == 4'(l)) begin
          rotated[10 * c +: 10] = px_data[10 * l +: 10];
        end
      end
    end
  end

  // mark the slots written this cycle
  always_comb begin
    count_mask = '0;
    for (int j = 0; j < 16; j++) begin
      count_mask[j] = 5'(j) < {1'b0, px_count};
    end
  end

  assign shifted_mask = {{PACK_SLOTS{1'b0}}, count_mask} << pixel_write;
  assign write_mask = (shifted_mask[PACK_SLOTS-1:0] | shifted_mask[2*PACK_SLOTS-1:PACK_SLOTS]) & {PACK_SLOTS{px_valid}};

  // write pixels
  always_ff @(posedge clk) begin
    for (int s = 0; s < PACK_SLOTS; s++) begin
      if (write_mask[s]) begin
        pixel_row[s / 16][10 * (s % 16) +: 10] <= rotated[10 * (s % 16) +: 10];
      end
    end
  end

  // count pixels held
  assign row_pop = fill & (beat != 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_write <= '0;
      pixel_read <= '0;
      pixel_count <= '0;
    end else begin
      if (px_valid) begin
        pixel_write <= pixel_write + SLOT_BITS'(px_count);
      end
      if (row_pop) begin
        pixel_read <= pixel_read + 1'b1;
      end
      pixel_count <= pixel_count + (px_valid ? (SLOT_BITS+1)'(px_count) : '0) - (row_pop ? (SLOT_BITS+1)'(16) : '0);
    end
  end

  // form the next beat
  always_comb begin
    if (beat == 9'd0) begin
      fill = ~stage_valid[stage_tail] & (header_count != 3'd0);
      fill_data = {135'b0, header_queue[header_read]};
      fill_pixel = 1'b0;
    end else begin
      fill = ~stage_valid[stage_tail] & (pixel_count >= (SLOT_BITS+1)'(16));
      fill_data = pixel_row[pixel_read];
      fill_pixel = 1'b1;
    end
    fill_last = beat == 9'd256;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (fill) begin
      beat <= fill_last ? 9'd0 : beat + 9'd1;
    end
  end

  // fill the stage entries in turn
  always_ff @(posedge clk) begin
    if (fill) begin
      stage_data[stage_tail] <= fill_data;
    end
  end

  // Output registers. out_ready is the only input used before a register: it selects
  // hold or load on the output registers and the stage bookkeeping.
  assign out_open = ~out_valid | out_ready;
  assign move = stage_valid[stage_head] & out_open;
  assign taken = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_pixel <= '0;
      stage_head <= 1'b0;
      stage_tail <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (fill && (stage_tail == 1'(i))) begin
          stage_valid[i] <= 1'b1;
          stage_last[i] <= fill_last;
          stage_pixel[i] <= fill_pixel;
        end else if (move && (stage_head == 1'(i))) begin
          stage_valid[i] <= 1'b0;
        end
      end
      stage_head <= stage_head ^ move;
      stage_tail <= stage_tail ^ fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_pixel <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
      out_last <= stage_last[stage_head];
      out_pixel <= stage_pixel[stage_head];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // The data registers load whenever the port is open, without waiting for a stage
  // entry, to keep out_ready one gate from their 160 hold selects. They only matter with out_valid.
  // Synthesis leaves them ungated, so that out_ready reaches no clock-gate enable.
  always_ff @(posedge clk) begin
    if (out_open) begin
      out_data <= stage_data[stage_head];
    end
  end

  // return credits and report a finished block a cycle after the take
  always_ff @(posedge clk) begin
    if (rst) begin
      px_credit <= '0;
      block_sent <= 1'b0;
    end else begin
      px_credit <= (taken & out_pixel) ? 5'd16 : 5'd0;
      block_sent <= taken & out_last;
    end
  end

  assign busy = out_valid | (|stage_valid) | block_sent | (px_credit != 5'd0) | ((beat == 9'd0) ? (header_count != 3'd0) : (pixel_count >= (SLOT_BITS+1)'(16)));

  // check the credit and queue limits
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!px_valid || (pixel_count + (SLOT_BITS+1)'(px_count) <= (SLOT_BITS+1)'(PACK_SLOTS)));
      assert (!px_valid || (px_count <= 4'(P)));
      assert (!hdr_push || hdr_room);
    end
  end

endmodule
