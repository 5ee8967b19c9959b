// No centre tile read is in flight on a buffer that is not full

// The lemma is proved together with helper invariants that make it inductive. The sequencer counts
// the output groups of a block and the tile window counts the centre reads, each 4,096 pixels in groups
// of P. A group is in flight from its issue until its centre read. The helpers tie the two counts
// through the groups in flight, and tie the pending flags of both blocks to the two block pointers.
// They are checked from the first core reset on, since the all-zero start of the proof is no state
// that a reset leaves.
module tile_centre_lemma #(
  parameter int P = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  tile_full,
  input  logic [1:0]  centre_inflight,
  input  logic        centre_request,

  // tile window
  input  logic        centre_block,
  input  logic [12:0] centre_remaining,

  // sequencer flags and output pointer
  input  logic [1:0]  out_pending,
  input  logic [1:0]  centre_pending,
  input  logic        out_block,
  input  logic [12:0] out_remaining,
  input  logic [4:0]  since_l3,

  // groups on their way to a centre read
  input  logic        next_valid,
  input  logic [1:0]  next_layer,
  input  logic        step_valid,
  input  logic [1:0]  step_layer,
  input  logic [3:0]  step_tap,
  input  logic [2:0]  step_channel,
  input  logic        step_first,
  input  logic        step_last,
  input  logic        step_penult,
  input  logic [4:0]  stage_mac,
  input  logic [4:0]  stage_last,
  input  logic [9:0]  stage_layer,
  input  logic [1:0]  entry_valid,
  input  logic [3:0]  entry_layer,
  output logic        bad
);

  localparam logic [1:0] COPY = 2'd0;
  localparam logic [1:0] LAYER3 = 2'd3;
  localparam int GROUPS = (4096 + P - 1) / P;
  localparam logic [12:0] LAST = 13'(4096 - P * (GROUPS - 1));

  logic        started;
  logic        next_l3;
  logic        next_copy;
  logic        step_l3;
  logic        copy_first;
  logic [4:0]  stage_l3;
  logic        entry0_l3;
  logic        entry1_l3;
  logic [3:0]  in_flight;
  logic        last_tap;
  logic        penult_tap;
  logic [13:0] centre_left;
  logic [13:0] out_left;
  logic        same_block;
  logic [15:0] wrong;

  // note the first core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
    end
  end

  // groups in flight, one bit per place
  assign next_l3 = next_valid & (next_layer == LAYER3);
  assign next_copy = next_valid & (next_layer == COPY);
  assign step_l3 = step_valid & (step_layer == LAYER3);
  assign copy_first = step_valid & step_first & (step_layer == COPY);
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      stage_l3[i] = stage_mac[i] & stage_last[i] & (stage_layer[2 * i +: 2] == LAYER3);
    end
  end
  assign entry0_l3 = entry_valid[0] & (entry_layer[1:0] == LAYER3);
  assign entry1_l3 = entry_valid[1] & (entry_layer[3:2] == LAYER3);
  assign in_flight = 4'(next_l3) + 4'(next_copy) + 4'(step_l3) + 4'(copy_first) + 4'(stage_l3[0]) +
                     4'(stage_l3[1]) + 4'(stage_l3[2]) + 4'(stage_l3[3]) + 4'(stage_l3[4]) + 4'(entry0_l3) +
                     4'(entry1_l3);

  // last and next-to-last step of the running group, as the sequencer decodes them
  always_comb begin
    case (step_layer)
      2'd2: begin
        last_tap = (step_tap == 4'd8) && (step_channel == 3'd7);
        penult_tap = (step_tap == 4'd8) && (step_channel == 3'd6);
      end
      COPY: begin
        last_tap = step_tap == 4'd1;
        penult_tap = step_tap == 4'd0;
      end
      default: begin
        last_tap = step_tap == 4'd8;
        penult_tap = step_tap == 4'd7;
      end
    endcase
  end

  // Check both counts against the groups in flight. The output pointer can be at most one block
  // ahead, and then the centre reads still owe the rest of their block.
  assign centre_left = 14'(centre_remaining);
  assign out_left = 14'(out_remaining);
  assign same_block = out_block == centre_block;

  assign wrong[0] = (centre_remaining < LAST) || ((centre_remaining - LAST) % 13'(P) != 13'd0) ||
                    (centre_remaining > 13'd4096);
  assign wrong[1] = (out_remaining < LAST) || ((out_remaining - LAST) % 13'(P) != 13'd0) ||
                    (out_remaining > 13'd4096);
  assign wrong[2] = same_block ? (centre_left != out_left + 14'(P * in_flight))
                               : (centre_left + 14'(P * GROUPS) != out_left + 14'(P * in_flight));

  // Check the flags. A started block keeps its output flag, which keeps its centre flag, and a
  // block that the output pointer has left keeps its centre flag until its last centre read.
  assign wrong[3] = |((out_pending | centre_pending) & ~tile_full);
  assign wrong[4] = (out_remaining != 13'd4096) && !out_pending[out_block];
  assign wrong[5] = |(out_pending & ~centre_pending);
  assign wrong[6] = !same_block && (!centre_pending[centre_block] || out_pending[centre_block]);

  // Check the running step and the group that waits for it.
  assign wrong[7] = step_last != (step_valid & last_tap);
  assign wrong[8] = step_penult != (step_valid & penult_tap);
  assign wrong[9] = step_first && !(step_valid && (step_tap == 4'd0) && (step_channel == 3'd0));
  assign wrong[10] = next_valid && step_valid && !step_last;
  assign wrong[11] = step_l3 && (step_tap > 4'd8);

  // Check the age of the newest layer-3 group against each layer-3 group in flight, and keep copy
  // groups clear of them, so that two centre reads never fall in one cycle.
  assign wrong[12] = (next_l3 && (since_l3 != 5'd0)) || (step_l3 && (since_l3 > 5'(step_tap) + 5'd1));
  always_comb begin
    wrong[13] = (entry0_l3 && (since_l3 > 5'd15)) || (entry1_l3 && (since_l3 > 5'd16));
    for (int i = 0; i < 5; i++) begin
      wrong[13] = wrong[13] | (stage_l3[i] && (since_l3 > 5'd10 + 5'(i)));
    end
  end
  assign wrong[14] = (next_copy && (since_l3 < 5'd19)) || (copy_first && (since_l3 < 5'd20));

  // Check the lemma itself and the read that starts it.
  assign wrong[15] = |(centre_inflight & ~tile_full) | (centre_request & !centre_pending[centre_block]);

  assign bad = started & |wrong;

endmodule

bind nlf_core tile_centre_lemma #(.P(P)) u_lemma (
  .clk(clk),
  .rst(rst),
  .tile_full(tile_full),
  .centre_inflight(centre_inflight),
  .centre_request(centre_request),
  .centre_block(u_tile_window.centre_block),
  .centre_remaining(u_tile_window.centre_remaining),
  .out_pending(u_sequencer.out_pending),
  .centre_pending(u_sequencer.centre_pending),
  .out_block(u_sequencer.out_block),
  .out_remaining(u_sequencer.out_remaining),
  .since_l3(u_sequencer.since_l3),
  .next_valid(u_sequencer.next_valid),
  .next_layer(u_sequencer.next_layer),
  .step_valid(u_sequencer.step_valid),
  .step_layer(u_sequencer.step_layer),
  .step_tap(u_sequencer.step_tap),
  .step_channel(u_sequencer.step_channel),
  .step_first(u_sequencer.step_first),
  .step_last(u_sequencer.step_last),
  .step_penult(u_sequencer.step_penult),
  .stage_mac({u_sequencer.stage_mac[5], u_sequencer.stage_mac[4], u_sequencer.stage_mac[3],
              u_sequencer.stage_mac[2], u_sequencer.stage_mac[1]}),
  .stage_last({u_sequencer.stage_last[5], u_sequencer.stage_last[4], u_sequencer.stage_last[3],
               u_sequencer.stage_last[2], u_sequencer.stage_last[1]}),
  .stage_layer({u_sequencer.stage_layer[5], u_sequencer.stage_layer[4], u_sequencer.stage_layer[3],
                u_sequencer.stage_layer[2], u_sequencer.stage_layer[1]}),
  .entry_valid({u_sequencer.entry_valid[1], u_sequencer.entry_valid[0]}),
  .entry_layer({u_sequencer.entry_layer[1], u_sequencer.entry_layer[0]}),
  .bad()
);
