// Input stream source

module nlf_tb_source (
  input  logic         clk,
  input  logic         core_rst_n,
  input  longint       cycle,
  input  logic         in_ready,
  output logic         in_valid,
  output logic [159:0] in_data,
  output logic         in_last
);

  import nlf_tb_pkg::*;

  logic [163:0] beats [MAX_BEATS];
  int count = 0;
  int next = 0;
  int accepted = 0;
  longint first_accept_cycle = -1;
  string label = "";

  bit checks_on = 0;
  bit running = 0;
  int stop_at = -1;
  bit offer_junk = 0;
  bit scramble_idle = 0;
  int gap_percent = 0;
  logic [31:0] random_state = 32'h1234_5678;

  logic         drive_valid = 0;
  logic [159:0] drive_data = '0;
  logic         drive_last = 0;
  logic         ready_applied = 0;
  logic         reset_applied = 0;

  initial begin
    in_valid = 0;
    in_data = '0;
    in_last = 0;
  end

  // Load a phase. Entries past the count keep a marker so that a file
  // shorter or longer than its stated size is caught.
  task automatic load(string path, int beat_count, output bit ok);
    ok = 1;
    if (beat_count > MAX_BEATS - 1) begin
      report_error($sformatf("%s: %0d input beats, the bench holds %0d", path, beat_count, MAX_BEATS - 1));
      ok = 0;
      return;
    end
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = {164{1'b1}};
    $readmemh(path, beats);
    for (int i = 0; i < beat_count; i++)
      if (beats[i][163:161] !== 3'b000) begin
        report_error($sformatf("%s: line %0d missing or malformed", path, i + 1));
        ok = 0;
        return;
      end
    if (beats[beat_count] !== {164{1'b1}}) begin
      report_error($sformatf("%s: more lines than the %0d in sizes.hex", path, beat_count));
      ok = 0;
    end
    count = beat_count;
    next = 0;
    accepted = 0;
    first_accept_cycle = -1;
  endtask

  // Drop the rest of the stream, as a neighbour does after a core reset.
  task automatic abandon();
    running = 0;
    stop_at = -1;
    offer_junk = 0;
  endtask

  function automatic bit done();
    return next >= count;
  endfunction

  // drive the stream
  always @(posedge clk) begin
    bit taken;
    if (checks_on && reset_applied === 1'b1 && core_rst_n === 1'b1 && in_ready !== ready_applied)
      report_error($sformatf("in_ready followed in_valid within cycle %0d", cycle));
    taken = (in_valid === 1'b1 && in_ready === 1'b1);

    if (taken && offer_junk)
      report_error($sformatf("input beat accepted while CTRL.run was clear at cycle %0d", cycle));
    else if (taken && running && next < count) begin
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      accepted++;
      next++;
    end
    else if (taken)
      report_error($sformatf("input beat accepted with no beat offered at cycle %0d", cycle));

    random_state = scramble(random_state);
    if (offer_junk) begin
      drive_valid = 1;
      drive_data = {5{random_state}};
      drive_last = random_state[0];
    end
    else if (running && next < count && next != stop_at) begin
      if ((in_valid === 1'b1 && !taken) || random_state % 100 >= gap_percent) begin
        drive_valid = 1;
        drive_data = beats[next][159:0];
        drive_last = beats[next][160];
      end
      else begin
        drive_valid = 0;
        if (scramble_idle) begin
          drive_data = {5{random_state}};
          drive_last = random_state[1];
        end
      end
    end
    else begin
      drive_valid = 0;
      if (scramble_idle) begin
        drive_data = {5{random_state}};
        drive_last = random_state[1];
      end
    end
  end

  // Apply the next beat in mid-cycle. in_ready must not follow in_valid
  // within a cycle, so it must still hold its value at the next edge.
  always @(negedge clk) begin
    ready_applied = in_ready;
    reset_applied = core_rst_n;
    in_valid = drive_valid;
    in_data = drive_data;
    in_last = drive_last;
  end

endmodule
