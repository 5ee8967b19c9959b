// Halo loader input framing

module nlf_loader_framer (
  input  logic          clk,
  input  logic          rst,

  // input stream
  input  logic          in_valid,
  input  logic [159:0]  in_data,
  input  logic          in_last,
  output logic          in_ready,

  // header admission and sleep
  input  logic          header_allowed,
  input  logic          sleep,
  input  logic          header_pushed,

  // beat queue towards the loader
  output logic          head_valid,
  output logic          head_header,
  output logic          head_last,
  output logic [159:0]  head_data,
  input  logic          pop,

  output logic          framing_error,
  output logic          busy
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PIXEL = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  logic          capture;
  logic          queued;
  logic          port_popped;
  logic          port_moves;
  logic          spill_load;
  logic          spill_remains;
  logic          port_remains;
  logic          room_idle;
  logic          room_capture;
  logic          header_clear;
  logic          ready_idle;
  logic          ready_capture;
  logic          framing_bad;
  logic          port_header;
  logic          next_queued;

  // port register and the role of the beat in it
  logic [159:0]  port_data;
  logic          port_last;
  logic [1:0]    port_kind;
  logic [7:0]    port_index;
  logic          port_final;
  logic          port_new;
  logic          port_held;

  // second queue entry
  logic [159:0]  spill_data;
  logic          spill_header;
  logic          spill_last;
  logic          spill_held;

  // role of the next beat at the port
  logic [1:0]    role_kind;
  logic [7:0]    role_index;
  logic [1:0]    next_kind;
  logic [7:0]    next_index;

  logic          header_inflight;

  assign capture = in_valid & in_ready;

  // Resolve the next role once the last captured beat shows in_last
  always_comb begin
    next_kind = role_kind;
    next_index = role_index;
    if (port_new) begin
      if (port_last) begin
        next_kind = KIND_HEADER;
        next_index = 8'd0;
      end else if (port_kind == KIND_HEADER) begin
        next_kind = KIND_PIXEL;
        next_index = 8'd0;
      end else if (port_kind == KIND_PIXEL && !port_final) begin
        next_kind = KIND_PIXEL;
        next_index = port_index + 8'd1;
      end else begin
        next_kind = KIND_DROP;
        next_index = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      role_kind <= KIND_HEADER;
      role_index <= 8'd0;
    end else begin
      role_kind <= next_kind;
      role_index <= next_index;
    end
  end

  // Capture every accepted beat, dropped ones included, and mark pixel beat 255
  // Synthesis keeps these registers ungated, with capture as a hold select, because a gate on capture
  // would put in_valid on its enable.
  always_ff @(posedge clk) begin
    if (capture) begin
      port_data <= in_data;
      port_last <= in_last;
      port_kind <= next_kind;
      port_index <= next_index;
      port_final <= next_index == 8'd255;
    end
  end

  // Queue bookkeeping, oldest entry in the spill register. Every term that
  // in_valid reaches is formed so that it enters at the last gate.
  assign port_header = port_kind == KIND_HEADER;
  assign next_queued = next_kind != KIND_DROP;
  assign queued = capture & next_queued;
  assign port_popped = pop & ~spill_held;
  assign spill_remains = spill_held & ~pop;
  assign port_remains = port_held & ~port_popped;
  assign port_moves = capture & port_remains;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_new <= 1'b0;
      port_held <= 1'b0;
      spill_held <= 1'b0;
    end else begin
      port_new <= capture;
      port_held <= capture ? next_queued : port_remains;
      spill_held <= spill_remains | port_moves;
    end
  end

  // Keep the head's flags in their own registers, apart from the wide data select
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_header <= 1'b0;
    end else begin
      head_valid <= spill_remains | port_remains | queued;
      head_header <= spill_remains ? spill_header : (port_remains ? port_header : next_kind == KIND_HEADER);
    end
  end

  // Copy the port entry into the spill register in every cycle that it stays queued and the spill is free.
  // A copy without a capture is never read, and the enable leaves in_valid out.
  assign spill_load = port_remains & ~spill_remains;

  always_ff @(posedge clk) begin
    if (spill_load) begin
      spill_data <= port_data;
      spill_header <= port_header;
      spill_last <= port_last;
    end
  end

  assign head_last = spill_held ? spill_last : port_last;
  assign head_data = spill_held ? spill_data : port_data;

  // Hold header admission until the packer's room reflects the last push
  always_ff @(posedge clk) begin
    if (rst) begin
      header_inflight <= 1'b0;
    end else if (capture && next_kind == KIND_HEADER) begin
      header_inflight <= 1'b1;
    end else if (header_pushed) begin
      header_inflight <= 1'b0;
    end
  end

  // Decide ready for the next cycle
  assign room_idle = ~(spill_remains & port_remains);
  assign room_capture = ~(spill_remains | port_remains) | (next_kind == KIND_DROP & room_idle);
  assign header_clear = header_allowed & ~header_inflight;
  assign ready_idle = room_idle & (next_kind != KIND_HEADER | header_clear) & ~sleep;

  // A beat taken now may carry in_last, which is seen only next cycle. Stay ready
  // only if a header could be taken too, so that a header is never let in
  // without run, buffer and queue room. Otherwise leave a one-cycle gap.
  assign ready_capture = room_capture & header_clear & (next_kind != KIND_HEADER);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= capture ? ready_capture : ready_idle;
    end
  end

  // Flag a short or long block
  always_comb begin
    framing_bad = 1'b0;
    if (port_kind == KIND_HEADER) begin
      framing_bad = port_last;
    end else if (port_kind == KIND_PIXEL) begin
      framing_bad = port_last ^ port_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= port_new & framing_bad;
    end
  end

  // Check that a capture never meets a full queue, which the spill copy relies on
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(capture && spill_remains && port_remains));
    end
  end

  assign busy = spill_held | port_held | port_new | header_inflight | framing_error | (in_ready != ready_idle);

endmodule
