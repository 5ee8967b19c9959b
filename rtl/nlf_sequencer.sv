// NLF sequencer

module nlf_sequencer #(
  parameter int P = 8
) (
  input  logic        clk,
  input  logic        rst,

  // tile buffers
  input  logic [1:0]  tile_done,
  input  logic [1:0]  tile_set,
  input  logic        tile_enable,
  output logic [1:0]  tile_full,
  output logic [1:0]  block_enable,
  output logic [1:0]  l1_todo,
  input  logic        l1_clear,
  input  logic        l1_clear_buf,
  input  logic [1:0]  l1_inflight,
  input  logic        centre_clear,
  input  logic        centre_clear_buf,
  input  logic [1:0]  centre_inflight,

  // layer-1 windows
  input  logic        l1_ready,
  input  logic [1:0]  l1_head_buf,
  input  logic [3:0]  l1_head_split,
  input  logic [3:0]  l1_head_count,
  input  logic        l1_head_block,
  output logic        l1_claim,
  output logic        l1_release,
  output logic [1:0]  l1_release_buf,

  // layer-2 windows
  input  logic        l2_ready,
  input  logic        l2_head_buf,
  input  logic [3:0]  l2_head_split,
  input  logic [3:0]  l2_head_count,
  input  logic        l2_head_last,
  input  logic [12:0] l2_low,
  output logic        l2_claim,
  output logic        l2_release,
  output logic        l2_release_buf,

  // layer-3 windows
  input  logic        l3_ready,
  input  logic        l3_head_buf,
  input  logic [3:0]  l3_head_split,
  input  logic [3:0]  l3_head_count,
  input  logic        l3_head_last,
  input  logic [12:0] l3_low,
  output logic        l3_claim,
  output logic        l3_release,
  output logic        l3_release_buf,

  // weight reads
  output logic [1:0]  wt_rd_ce,
  output logic [7:0]  wt_rd_addr,

  // operand and weight stage, with the operand selects a cycle ahead
  output logic        operand_load,
  output logic [1:0]  select_layer,
  output logic [1:0]  select_buf,
  output logic [1:0]  select_row,
  output logic [1:0]  select_column,
  output logic [2:0]  select_channel,
  output logic [3:0]  select_split,
  output logic        weight_macro,

  // MAC stages
  output logic        product_load,
  output logic        bias_load,
  output logic [1:0]  bias_layer,
  output logic [1:0]  bias_set,
  output logic        product_first,
  output logic        acc_load,
  output logic        bank_load,

  // requantization stages
  output logic        sum_load,
  output logic        sum_all,
  output logic [2:0]  sum_channel,
  output logic        add_load,
  output logic [1:0]  scale_layer,
  output logic [1:0]  scale_set,
  output logic [2:0]  scale_channel,
  output logic        partial_load,
  output logic        compress_load,
  output logic        final_load,
  output logic        shift_load,
  output logic        wide_range,
  output logic        pack_load,
  output logic [2:0]  pack_channel,
  output logic        queue_load,
  output logic        queue_ring2,
  output logic [3:0]  queue_count,

  // centre pixels and packer
  output logic        centre_request,
  output logic        centre_copy,
  input  logic        pixel_valid,
  input  logic        pixel_copy,
  input  logic [3:0]  pixel_count,
  output logic        px_valid,
  output logic [3:0]  px_count,
  input  logic [4:0]  px_credit,

  // clock gates and status
  output logic        mac_enable,
  output logic        requant_enable,
  input  logic        queue_busy,
  output logic        busy
);

  localparam logic [1:0] COPY = 2'd0;
  localparam logic [12:0] OUT_PIXELS = 13'd4096;
  localparam int REQUANT_STAGES = 7;

  // tile buffer flags
  logic [1:0] full;
  logic [1:0] enable;
  logic [1:0] set [2];
  logic [1:0] l1_pending;
  logic [1:0] l2_pending;
  logic [1:0] out_pending;
  logic [1:0] centre_pending;
  logic [1:0] release_now;

  // layer pointers
  logic        l2_block;
  logic        l2_skip;
  logic        out_block;
  logic [12:0] out_remaining;
  logic [3:0]  out_count;
  logic        out_last;
  logic [12:0] issued1;
  logic [12:0] issued2;
  logic [6:0]  credits;
  logic [4:0]  since_l3;
  logic [1:0]  write_gap;
  logic [1:0]  gap_now;

  // readiness
  logic signed [12:0] room1;
  logic signed [12:0] room2;
  logic        ready1;
  logic        ready2;
  logic        ready3;
  logic        ready_copy;
  logic        decide;
  logic        pick1;
  logic        pick2;
  logic        pick3;
  logic        pick_copy;
  logic        out_issue;

  // next group
  logic        next_valid;
  logic [1:0]  next_layer;
  logic [1:0]  next_buf;
  logic [3:0]  next_split;
  logic [3:0]  next_count;
  logic [1:0]  next_set;

  // running step, which issues the weight read
  logic        step_valid;
  logic [1:0]  step_layer;
  logic [3:0]  step_tap;
  logic [2:0]  step_channel;
  logic        step_first;
  logic        step_last;
  logic        step_penult;
  logic [1:0]  step_buf;
  logic [3:0]  step_split;
  logic [3:0]  step_count;
  logic [1:0]  step_set;
  logic [6:0]  step_weight;

  // MAC stages S1 to S5, each with the fields that it or a later stage uses
  logic        stage_mac [1:5];
  logic [1:0]  stage_layer [1:5];
  logic [1:0]  stage_set [1:5];
  logic [3:0]  stage_count [1:5];
  logic        stage_last [1:5];
  logic        stage_first [1:3];
  logic [3:0]  stage_tap [1:1];
  logic [2:0]  stage_channel [1:1];
  logic [1:0]  stage_buf [1:2];
  logic [3:0]  stage_split [1:1];
  logic        load;
  logic        spacing_ok;

  // S0 next state
  logic        s0_valid;
  logic [1:0]  s0_layer;
  logic [3:0]  s0_tap;
  logic [2:0]  s0_channel;
  logic        s0_first;
  logic        s0_last;
  logic        s0_penult;
  logic [1:0]  s0_buf;
  logic [3:0]  s0_split;
  logic [3:0]  s0_count;
  logic [1:0]  s0_set;
  logic [6:0]  weight_index;
  logic [6:0]  weight_base;
  logic [6:0]  credits_kept;
  logic [6:0]  credits_taken;

  // requantization stages
  logic        entry_valid [REQUANT_STAGES];
  logic [1:0]  entry_layer [REQUANT_STAGES];
  logic [2:0]  entry_channel [REQUANT_STAGES];
  logic [1:0]  entry_set;
  logic [3:0]  entry_count [REQUANT_STAGES];
  logic        entry_start;
  logic        entry_any;
  logic        mac_any;

  // tile buffer flags
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      release_now[b] = full[b] & ~l1_pending[b] & ~l2_pending[b] & ~out_pending[b] & ~centre_pending[b] & ~l1_inflight[b] & ~centre_inflight[b];
    end
  end

  assign l2_skip = l2_pending[l2_block] & ~enable[l2_block];

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      enable <= 2'b00;
      set[0] <= 2'd0;
      set[1] <= 2'd0;
      l1_pending <= 2'b00;
      l2_pending <= 2'b00;
      out_pending <= 2'b00;
      centre_pending <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (tile_done[b]) begin
          full[b] <= 1'b1;
          enable[b] <= tile_enable;
          set[b] <= tile_set;
          l1_pending[b] <= 1'b1;
          l2_pending[b] <= 1'b1;
          out_pending[b] <= 1'b1;
          centre_pending[b] <= 1'b1;
        end else begin
          if (release_now[b]) begin
            full[b] <= 1'b0;
          end
          if (l1_clear && (l1_clear_buf == 1'(b))) begin
            l1_pending[b] <= 1'b0;
          end
          if ((l2_skip || (pick2 && l2_head_last)) && (l2_block == 1'(b))) begin
            l2_pending[b] <= 1'b0;
          end
          if (out_issue && out_last && (out_block == 1'(b))) begin
            out_pending[b] <= 1'b0;
          end
          if (centre_clear && (centre_clear_buf == 1'(b))) begin
            centre_pending[b] <= 1'b0;
          end
        end
      end
    end
  end

  assign tile_full = full;
  assign block_enable = enable;
  assign l1_todo = l1_pending;

  // output pointer, every block in order
  assign out_count = (out_remaining < 13'(P)) ? out_remaining[3:0] : 4'(P);
  assign out_last = out_remaining == 13'(out_count);
  assign out_issue = pick3 | pick_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_block <= 1'b0;
      out_remaining <= OUT_PIXELS;
      l2_block <= 1'b0;
    end else begin
      if (out_issue) begin
        if (out_last) begin
          out_block <= ~out_block;
          out_remaining <= OUT_PIXELS;
        end else begin
          out_remaining <= out_remaining - 13'(P);
        end
      end
      if (l2_skip || (pick2 && l2_head_last)) begin
        l2_block <= ~l2_block;
      end
    end
  end

  // ring room: the last pixel of a group may overwrite only words below the lowest
  // word that the next layer still has to fetch
  assign room1 = issued1 + 13'(l1_head_count) - 13'd257 - l2_low;
  assign room2 = issued2 + 13'(l2_head_count) - 13'd257 - l3_low;

  // readiness, layer 3 or copy first, then layer 2, then layer 1
  assign ready1 = l1_ready & (room1 < 0);
  assign ready2 = l2_ready & l2_pending[l2_block] & enable[l2_block] & (room2 < 0);
  assign ready3 = l3_ready & out_pending[out_block] & full[out_block] & enable[out_block] & (credits >= 7'(out_count));
  assign ready_copy = out_pending[out_block] & full[out_block] & ~enable[out_block] & (credits >= 7'(out_count)) & (since_l3 >= 5'd18);

  assign decide = ~next_valid & (~step_valid | step_penult | step_last);
  assign pick3 = decide & ready3;
  assign pick_copy = decide & ~ready3 & ready_copy;
  assign pick2 = decide & ~ready3 & ~ready_copy & ready2;
  assign pick1 = decide & ~ready3 & ~ready_copy & ~ready2 & ready1;

  assign l1_claim = pick1;
  assign l2_claim = pick2;
  assign l3_claim = pick3;

  // next group, decided a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_layer <= COPY;
      next_buf <= 2'd0;
      next_split <= 4'd0;
      next_count <= 4'd0;
      next_set <= 2'd0;
    end else if (decide) begin
      next_valid <= pick1 | pick2 | pick3 | pick_copy;
      if (pick3) begin
        next_layer <= 2'd3;
        next_buf <= {1'b0, l3_head_buf};
        next_split <= l3_head_split;
        next_count <= l3_head_count;
        next_set <= set[out_block];
      end else if (pick_copy) begin
        next_layer <= COPY;
        next_buf <= 2'd0;
        next_split <= 4'd0;
        next_count <= out_count;
        next_set <= set[out_block];
      end else if (pick2) begin
        next_layer <= 2'd2;
        next_buf <= {1'b0, l2_head_buf};
        next_split <= l2_head_split;
        next_count <= l2_head_count;
        next_set <= set[l2_block];
      end else begin
        next_layer <= 2'd1;
        next_buf <= l1_head_buf;
        next_split <= l1_head_split;
        next_count <= l1_head_count;
        next_set <= set[l1_head_block];
      end
    end else if (load) begin
      next_valid <= 1'b0;
    end
  end

  // issue counters and credits, with the issue select after both sums
  assign credits_kept = credits + 7'(px_credit);
  assign credits_taken = credits + 7'(px_credit) - 7'(out_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      issued1 <= 13'd0;
      issued2 <= 13'd0;
      credits <= 7'(nlf_pkg::PACK_SLOTS);
      since_l3 <= 5'd31;
    end else begin
      if (pick1) begin
        issued1 <= issued1 + 13'(l1_head_count);
      end
      if (pick2) begin
        issued2 <= issued2 + 13'(l2_head_count);
      end
      credits <= out_issue ? credits_taken : credits_kept;
      if (pick3) begin
        since_l3 <= 5'd0;
      end else if (since_l3 != 5'd31) begin
        since_l3 <= since_l3 + 5'd1;
      end
    end
  end

  // At P = 10 a layer-1 group writes more ring words than it has cycles, so it must end
  // at least P cycles after the previous layer-1 or layer-2 group to keep the write
  // queue from overflowing.
  assign gap_now = (step_valid && step_last && ((step_layer == 2'd1) || (step_layer == 2'd2))) ? 2'd0 : write_gap;
  assign spacing_ok = (P <= 9) || (next_layer != 2'd1) || (32'(gap_now) >= P - 9);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_gap <= 2'd3;
    end else if (gap_now != 2'd3) begin
      write_gap <= gap_now + 2'd1;
    end else begin
      write_gap <= 2'd3;
    end
  end

  // steps of the running group
  assign load = next_valid & (~step_valid | step_last) & spacing_ok;

  always_comb begin
    s0_valid = 1'b0;
    s0_layer = step_layer;
    s0_tap = step_tap;
    s0_channel = step_channel;
    s0_first = 1'b0;
    s0_buf = step_buf;
    s0_split = step_split;
    s0_count = step_count;
    s0_set = step_set;
    if (load) begin
      s0_valid = 1'b1;
      s0_layer = next_layer;
      s0_tap = 4'd0;
      s0_channel = 3'd0;
      s0_first = 1'b1;
      s0_buf = next_buf;
      s0_split = next_split;
      s0_count = next_count;
      s0_set = next_set;
    end else if (step_valid && !step_last) begin
      s0_valid = 1'b1;
      if (step_layer == 2'd2) begin
        s0_channel = step_channel + 3'd1;
        if (step_channel == 3'd7) begin
          s0_tap = step_tap + 4'd1;
        end
      end else begin
        s0_tap = step_tap + 4'd1;
      end
    end
    case (s0_layer)
      2'd2: begin
        s0_last = (s0_tap == 4'd8) && (s0_channel == 3'd7);
        s0_penult = (s0_tap == 4'd8) && (s0_channel == 3'd6);
      end
      COPY: begin
        s0_last = s0_tap == 4'd1;
        s0_penult = s0_tap == 4'd0;
      end
      default: begin
        s0_last = s0_tap == 4'd8;
        s0_penult = s0_tap == 4'd7;
      end
    endcase
  end

  // weight word of the step: layer 1 at t, layer 2 at 9 + 8 t + c, layer 3 at 81 + t
  // Every layer steps through its words in order, so the index counts up from the layer's base.
  always_comb begin
    case (next_layer)
      2'd1: weight_base = 7'd0;
      2'd2: weight_base = 7'd9;
      default: weight_base = 7'd81;
    endcase
    if (load) begin
      weight_index = weight_base;
    end else if (step_valid && !step_last) begin
      weight_index = step_weight + 7'd1;
    end else begin
      weight_index = step_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_rd_ce <= 2'b00;
      wt_rd_addr <= 8'd0;
    end else begin
      wt_rd_ce <= (s0_valid && (s0_layer != COPY)) ? (s0_set[1] ? 2'b10 : 2'b01) : 2'b00;
      wt_rd_addr <= {s0_set[0], weight_index};
    end
  end

  // running step
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_layer <= COPY;
      step_tap <= 4'd0;
      step_channel <= 3'd0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_penult <= 1'b0;
      step_buf <= 2'd0;
      step_split <= 4'd0;
      step_count <= 4'd0;
      step_set <= 2'd0;
      step_weight <= 7'd81;
    end else begin
      step_valid <= s0_valid;
      step_layer <= s0_layer;
      step_tap <= s0_tap;
      step_channel <= s0_channel;
      step_first <= s0_first;
      step_last <= s0_valid & s0_last;
      step_penult <= s0_valid & s0_penult;
      step_buf <= s0_buf;
      step_split <= s0_split;
      step_count <= s0_count;
      step_set <= s0_set;
      step_weight <= weight_index;
    end
  end

  // MAC stages
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 5; i++) begin
        stage_mac[i] <= 1'b0;
        stage_layer[i] <= COPY;
        stage_set[i] <= 2'd0;
        stage_count[i] <= 4'd0;
        stage_last[i] <= 1'b0;
      end
      for (int i = 1; i <= 3; i++) begin
        stage_first[i] <= 1'b0;
      end
      stage_tap[1] <= 4'd0;
      stage_channel[1] <= 3'd0;
      stage_split[1] <= 4'd0;
      for (int i = 1; i <= 2; i++) begin
        stage_buf[i] <= 2'd0;
      end
    end else begin
      stage_mac[1] <= step_valid & (step_layer != COPY);
      stage_layer[1] <= step_layer;
      stage_set[1] <= step_set;
      stage_count[1] <= step_count;
      stage_last[1] <= step_last;
      stage_first[1] <= step_first;
      stage_tap[1] <= step_tap;
      stage_channel[1] <= step_channel;
      stage_buf[1] <= step_buf;
      stage_split[1] <= step_split;
      for (int i = 2; i <= 5; i++) begin
        stage_mac[i] <= stage_mac[i - 1];
        stage_layer[i] <= stage_layer[i - 1];
        stage_set[i] <= stage_set[i - 1];
        stage_count[i] <= stage_count[i - 1];
        stage_last[i] <= stage_last[i - 1];
      end
      for (int i = 2; i <= 3; i++) begin
        stage_first[i] <= stage_first[i - 1];
      end
      stage_buf[2] <= stage_buf[1];
    end
  end

  // S1: operand selects, which the windows and lanes register for S2
  // Every select register near the lanes loads from these in every cycle, so that
  // the tap decode and its fan-out sit a cycle ahead of the operand registers.
  assign select_layer = stage_layer[1];
  assign select_buf = stage_buf[1];
  assign select_row = (stage_tap[1] >= 4'd6) ? 2'd2 : ((stage_tap[1] >= 4'd3) ? 2'd1 : 2'd0);
  assign select_column = 2'(stage_tap[1] - 4'(3 * select_row));
  assign select_channel = stage_channel[1];
  assign select_split = stage_split[1];

  // S2: window operands and weight word into the lanes, windows freed after the last step
  assign operand_load = stage_mac[2];
  assign weight_macro = stage_set[2][1];

  assign l1_release = stage_mac[2] & stage_last[2] & (stage_layer[2] == 2'd1);
  assign l1_release_buf = stage_buf[2];
  assign l2_release = stage_mac[2] & stage_last[2] & (stage_layer[2] == 2'd2);
  assign l2_release_buf = stage_buf[2][0];
  assign l3_release = stage_mac[2] & stage_last[2] & (stage_layer[2] == 2'd3);
  assign l3_release_buf = stage_buf[2][0];

  // S2 bias row, S3 to S5 product, accumulate, result bank
  assign bias_load = stage_first[2];
  assign bias_layer = stage_layer[2];
  assign bias_set = stage_set[2];
  assign product_load = stage_mac[3];
  assign product_first = stage_first[3];
  assign acc_load = stage_mac[4];
  assign bank_load = stage_mac[5] & stage_last[5];

  // requantization entries: 8 channels for layers 1 and 2, one sum for layer 3
  assign entry_start = stage_mac[5] & stage_last[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_set <= 2'd0;
      for (int i = 0; i < REQUANT_STAGES; i++) begin
        entry_valid[i] <= 1'b0;
        entry_layer[i] <= COPY;
        entry_channel[i] <= 3'd0;
        entry_count[i] <= 4'd0;
      end
    end else begin
      if (entry_start) begin
        entry_valid[0] <= 1'b1;
        entry_layer[0] <= stage_layer[5];
        entry_channel[0] <= 3'd0;
        entry_set <= stage_set[5];
        entry_count[0] <= stage_count[5];
      end else if (entry_valid[0] && (entry_layer[0] != 2'd3) && (entry_channel[0] != 3'd7)) begin
        entry_channel[0] <= entry_channel[0] + 3'd1;
      end else begin
        entry_valid[0] <= 1'b0;
      end
      for (int i = 1; i < REQUANT_STAGES; i++) begin
        entry_valid[i] <= entry_valid[i - 1];
        entry_layer[i] <= entry_layer[i - 1];
        entry_channel[i] <= entry_channel[i - 1];
        entry_count[i] <= entry_count[i - 1];
      end
    end
  end

  assign sum_load = entry_valid[0];
  assign sum_all = entry_layer[0] == 2'd3;
  assign sum_channel = entry_channel[0];
  assign add_load = entry_valid[1];
  assign scale_layer = entry_layer[0];
  assign scale_set = entry_set;
  assign scale_channel = entry_channel[0];
  assign partial_load = entry_valid[2];
  assign compress_load = entry_valid[3];
  assign final_load = entry_valid[4];
  assign shift_load = entry_valid[5];
  assign wide_range = entry_layer[5] == 2'd3;
  assign pack_load = entry_valid[6] & (entry_layer[6] != 2'd3);
  assign pack_channel = entry_channel[6];
  assign queue_load = pack_load & (entry_channel[6] == 3'd7);
  assign queue_ring2 = entry_layer[6] == 2'd2;
  assign queue_count = entry_count[6];

  // centre pixels: a layer-3 group asks 15 cycles after issue, in step with its residual,
  // and a copy group asks at issue
  assign centre_request = (entry_valid[1] & (entry_layer[1] == 2'd3)) | (step_valid & step_first & (step_layer == COPY));
  assign centre_copy = ~(entry_valid[1] & (entry_layer[1] == 2'd3));

  // pixels to the packer
  always_ff @(posedge clk) begin
    if (rst) begin
      px_valid <= 1'b0;
      px_count <= 4'd0;
    end else begin
      px_valid <= pixel_valid;
      px_count <= pixel_count;
    end
  end

  // clock-gate enables and status
  always_comb begin
    mac_any = 1'b0;
    for (int i = 1; i <= 5; i++) begin
      mac_any = mac_any | stage_mac[i];
    end
    entry_any = 1'b0;
    for (int i = 0; i < REQUANT_STAGES; i++) begin
      entry_any = entry_any | entry_valid[i];
    end
  end

  assign mac_enable = stage_mac[2] | stage_mac[3] | stage_mac[4] | stage_mac[5];
  assign requant_enable = entry_any | pixel_valid;
  assign busy = (|full) | next_valid | step_valid | mac_any | entry_any | pixel_valid | px_valid | queue_busy;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credits <= 7'(nlf_pkg::PACK_SLOTS));
      assert (!(entry_valid[1] && (entry_layer[1] == 2'd3) && step_valid && step_first && (step_layer == COPY)));
      assert (!pixel_valid || pixel_copy || (entry_valid[6] && (entry_layer[6] == 2'd3)));
      assert (!pick3 || ((l3_head_count == out_count) && (l3_head_last == out_last)));
      assert (!(entry_start && entry_valid[0] && (entry_layer[0] != 2'd3) && (entry_channel[0] != 3'd7)));
    end
  end

endmodule
