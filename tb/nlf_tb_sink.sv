// Output stream checker

module nlf_tb_sink (
  input  logic         clk,
  input  logic         core_rst_n,
  input  longint       cycle,
  input  logic         out_valid,
  input  logic [159:0] out_data,
  input  logic         out_last,
  output logic         out_ready
);

  import nlf_tb_pkg::*;

  logic [163:0] expected [MAX_BEATS];
  int count = 0;
  int next = 0;
  string label = "";

  bit checks_on = 0;
  longint block_end_cycle [MAX_BLOCKS];
  real block_end_ns [MAX_BLOCKS];

  // ready pattern
  int ready_percent = 100;
  int stall_permille = 0;
  int stall_max = 1;
  int stall_left = 0;
  int hold_at = -1;
  bit hold = 0;
  logic [31:0] random_state = 32'h8765_4321;
  logic         drive_ready = 0;
  logic         valid_applied = 0;
  logic [160:0] beat_applied = '0;
  logic         reset_applied = 0;

  logic         valid_before = 0;
  logic         ready_before = 0;
  logic [159:0] data_before = '0;
  logic         last_before = 0;

  initial begin
    out_ready = 0;
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      block_end_cycle[i] = -1;
      block_end_ns[i] = 0.0;
    end
  end

  // load the expected beats of a phase
  task automatic load(string path, int beat_count, output bit ok);
    ok = 1;
    if (beat_count > MAX_BEATS - 1 || beat_count % BLOCK_BEATS != 0 || beat_count / BLOCK_BEATS > MAX_BLOCKS) begin
      report_error($sformatf("%s: %0d output beats is not a whole number of blocks the bench can hold",
                             path, beat_count));
      ok = 0;
      return;
    end
    for (int i = 0; i < MAX_BEATS; i++)
      expected[i] = {164{1'b1}};
    $readmemh(path, expected);
    for (int i = 0; i < beat_count; i++)
      if (expected[i][163:161] !== 3'b000) begin
        report_error($sformatf("%s: line %0d missing or malformed", path, i + 1));
        ok = 0;
        return;
      end
    if (expected[beat_count] !== {164{1'b1}}) begin
      report_error($sformatf("%s: more lines than the %0d in sizes.hex", path, beat_count));
      ok = 0;
    end
    count = beat_count;
    next = 0;
    for (int i = 0; i < MAX_BLOCKS; i++)
      block_end_cycle[i] = -1;
  endtask

  // Forget the rest of the phase after a core reset. A beat held at the
  // reset must not be compared or checked for stability afterwards.
  task automatic abandon();
    count = next;
    valid_before = 0;
  endtask

  function automatic bit done();
    return next >= count;
  endfunction

  // describe a mismatch by block, beat and pixel
  function automatic string describe(int index, logic [160:0] want, logic [160:0] got);
    int block;
    int beat;
    string text;
    block = index / BLOCK_BEATS;
    beat = index % BLOCK_BEATS;
    text = $sformatf("%s block %0d beat %0d (output beat %0d, cycle %0d)", label, block, beat, index, cycle);
    if (want[160] !== got[160])
      text = {text, $sformatf(": out_last expected %0d got %0d", want[160], got[160])};
    if (beat == 0) begin
      text = {text, $sformatf(": header expected col %0d row %0d qp %0d enable %0d (0x%h), got 0x%h",
                              want[7:0], want[15:8], want[23:16], want[24], want[159:0], got[159:0])};
    end
    else begin
      int shown;
      shown = 0;
      for (int j = 0; j < 16; j++)
        if (want[10 * j +: 10] !== got[10 * j +: 10]) begin
          if (shown < 4)
            text = {text, $sformatf(": pixel (%0d,%0d) expected %0d got %0d",
                                    (beat - 1) / 4, ((beat - 1) % 4) * 16 + j, want[10 * j +: 10], got[10 * j +: 10])};
          shown++;
        end
      if (shown > 4)
        text = {text, $sformatf(" (%0d pixels differ)", shown)};
    end
    return text;
  endfunction

  // check and take beats
  always @(posedge clk) begin
    if (checks_on && core_rst_n === 1'b1 && reset_applied === 1'b1 &&
        (out_valid !== valid_applied || (valid_applied === 1'b1 && {out_last, out_data} !== beat_applied)))
      report_error($sformatf("%s out_valid or out_data followed out_ready within cycle %0d", label, cycle));
    if (checks_on && core_rst_n === 1'b1) begin
      if ($isunknown(out_valid))
        report_error($sformatf("%s out_valid unknown at cycle %0d", label, cycle));
      else if (out_valid && $isunknown({out_last, out_data}))
        report_error($sformatf("%s out_data or out_last unknown while out_valid at cycle %0d", label, cycle));

      if (valid_before === 1'b1 && ready_before === 1'b0) begin
        if (out_valid !== 1'b1)
          report_error($sformatf("%s out_valid fell before the beat was taken at cycle %0d (output beat %0d)",
                                 label, cycle, next));
        else if (out_data !== data_before || out_last !== last_before)
          report_error($sformatf("%s out_data changed before the beat was taken at cycle %0d (output beat %0d)",
                                 label, cycle, next));
      end

      if (out_valid === 1'b1 && next >= count && !(valid_before === 1'b1 && ready_before === 1'b0))
        report_error($sformatf("%s unexpected output beat at cycle %0d after %0d expected beats: 0x%h last %0d",
                               label, cycle, count, out_data, out_last));
      else if (out_valid === 1'b1 && out_ready === 1'b1 && next < count) begin
        if ({out_last, out_data} !== expected[next][160:0])
          report_error(describe(next, expected[next][160:0], {out_last, out_data}));
        if (next % BLOCK_BEATS == BLOCK_BEATS - 1) begin
          block_end_cycle[next / BLOCK_BEATS] = cycle;
          block_end_ns[next / BLOCK_BEATS] = $realtime / 1ns;
        end
        next++;
      end
    end

    valid_before = (core_rst_n === 1'b1) ? out_valid : 1'b0;
    ready_before = out_ready;
    data_before = out_data;
    last_before = out_last;

    // choose out_ready for the next cycle
    random_state = scramble(random_state);
    if (hold || (hold_at >= 0 && next == hold_at))
      drive_ready = 0;
    else if (stall_left > 0) begin
      stall_left--;
      drive_ready = 0;
    end
    else if (out_valid === 1'b1 && stall_permille > 0 && random_state[31:22] < 10'(stall_permille)) begin
      stall_left = 1 + int'(random_state[21:0]) % stall_max;
      drive_ready = 0;
    end
    else
      drive_ready = (random_state % 100 < ready_percent);
  end

  // Apply out_ready in mid-cycle. The output registers must not follow it
  // within a cycle, so they must still hold their values at the next edge.
  always @(negedge clk) begin
    valid_applied = out_valid;
    beat_applied = {out_last, out_data};
    reset_applied = core_rst_n;
    out_ready = drive_ready;
  end

endmodule
