// Loader sleep with CTRL.run set

module idle_run_tb;

  import nlf_tb_pkg::*;

  localparam int PERIOD_PS = 709;
  localparam int WINDOW_CYCLES = 5000;
  localparam int SETTLE_CYCLES = 200;
  localparam int DELAY_SPAN = 40;
  localparam int WAKE_LIMIT = 3;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;
  longint core_cycle = 0;

  logic         in_valid;
  logic         in_ready;
  logic [159:0] in_data;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [159:0] out_data;
  logic         out_last;
  logic         csr_req;
  logic         csr_we;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [15:0]  scan_out;

  nlf dut (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  nlf_tb_source source (
    .clk       (core_clk),
    .core_rst_n(core_rst_n),
    .cycle     (core_cycle),
    .in_ready  (in_ready),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_last   (in_last)
  );

  nlf_tb_sink sink (
    .clk       (core_clk),
    .core_rst_n(core_rst_n),
    .cycle     (core_cycle),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_ready (out_ready)
  );

  nlf_tb_csr_master csr (
    .cfg_clk  (cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .csr_req  (csr_req),
    .csr_we   (csr_we),
    .csr_addr (csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack  (csr_ack),
    .csr_rdata(csr_rdata)
  );

  // clocks
  initial begin
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) * 1ps);
      core_clk = 1;
      #((PERIOD_PS / 2) * 1ps);
      core_clk = 0;
    end
  end

  initial begin
    #(1234ps);
    forever begin
      cfg_clk = 1;
      #(2500ps);
      cfg_clk = 0;
      #(2500ps);
    end
  end

  // port monitor, sampled at each edge
  // A new offer is in_valid high after a low cycle or after a transfer.
  bit counting = 0;
  int enable_cycles = 0;
  int ready_cycles = 0;
  bit offer_before = 0;
  bit ready_before = 0;
  longint ready_fall_cycle = -1;
  longint rise_cycle = -1;
  bit rise_ready_low = 0;
  int rise_offset = -1;
  int offset_hits [4];
  int longest_wake = 0;
  int wakes = 0;
  int transfers = 0;
  int last_wait = -1;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (counting) begin
      if (dut.loader_clock_enable === 1'b1)
        enable_cycles++;
      if (in_ready === 1'b1)
        ready_cycles++;
    end

    if (core_rst_n === 1'b1) begin
      if (ready_before && in_ready !== 1'b1)
        ready_fall_cycle = core_cycle;

      // Classify each rise of in_valid by the first cycle in which the port showed in_ready low
      if (in_valid === 1'b1 && !offer_before) begin
        rise_cycle = core_cycle;
        rise_ready_low = in_ready !== 1'b1;
        rise_offset = rise_ready_low ? int'(core_cycle - ready_fall_cycle) : -1;
      end

      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        last_wait = int'(core_cycle - rise_cycle);
        if (rise_ready_low) begin
          if (rise_offset >= 0 && rise_offset < 4 && transfers % BLOCK_BEATS >= 2)
            offset_hits[rise_offset]++;
          wakes++;
          if (last_wait > longest_wake)
            longest_wake = last_wait;
        end
        rise_ready_low = 0;
        transfers++;
      end
    end

    offer_before = in_valid === 1'b1 && !(in_valid === 1'b1 && in_ready === 1'b1);
    ready_before = in_ready === 1'b1;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // Count the enabled cycles of the loader's gate over a quiet window with run set
  task automatic quiet_window(string what, output int enabled);
    wait_core(SETTLE_CYCLES);
    enable_cycles = 0;
    ready_cycles = 0;
    counting = 1;
    wait_core(WINDOW_CYCLES);
    counting = 0;
    enabled = enable_cycles;
    $display("idle_run: %s: loader gate enabled in %0d of %0d cycles, in_ready high in %0d",
             what, enable_cycles, WINDOW_CYCLES, ready_cycles);
    if (enable_cycles != 0)
      report_error($sformatf("%s: the loader's gate was enabled in %0d of %0d quiet cycles with run set",
                             what, enable_cycles, WINDOW_CYCLES));
  endtask

  // Let beat `index` go and wait until it is taken
  task automatic release_beat(int index);
    int waited;
    source.stop_at = index + 1;
    waited = 0;
    while (source.accepted <= index) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200000) begin
        report_error($sformatf("input beat %0d not taken after %0d cycles", index, waited));
        finish_run();
      end
    end
  endtask

  initial begin
    string dir;
    logic [31:0] sizes [4];
    logic [47:0] setup [MAX_SETUP];
    logic [31:0] value;
    bit ok;
    int enabled_before;
    int enabled_after;
    int first_wait;
    int drain;

    dir = "tests/cases/smoke/p0";
    void'($value$plusargs("case=%s", dir));
    $display("idle_run: case %s, core_clk %0d ps", dir, PERIOD_PS);

    // load the case
    $readmemh({dir, "/sizes.hex"}, sizes);
    if ($isunknown(sizes[0]) || $isunknown(sizes[1]) || $isunknown(sizes[2])) begin
      report_error($sformatf("%s/sizes.hex not found or malformed", dir));
      finish_run();
    end
    $readmemh({dir, "/setup.hex"}, setup);
    source.load({dir, "/in.hex"}, int'(sizes[1]), ok);
    if (ok)
      sink.load({dir, "/out.hex"}, int'(sizes[2]), ok);
    if (!ok)
      finish_run();
    source.label = "idle_run";
    sink.label = "idle_run";
    source.gap_percent = 0;
    sink.ready_percent = 100;

    // power up
    core_rst_n = 0;
    cfg_rst_n = 0;
    repeat (8) @(posedge cfg_clk);
    cfg_rst_n = 1;
    wait_core(20);
    #(300ps);
    core_rst_n = 1;
    source.checks_on = 1;
    sink.checks_on = 1;
    csr.checks_on = 1;
    csr.read(REG_ID, value);
    $display("idle_run: ID 0x%08h", value);
    for (int i = 0; i < int'(sizes[0]); i++)
      csr.write(setup[i][47:32], setup[i][31:0]);

    // Set run with the source holding its first beat
    source.stop_at = 0;
    source.running = 1;
    csr.write(REG_CTRL, 32'd1);
    quiet_window("before the stream", enabled_before);

    // Offer the first beat after the quiet window and note its wait
    release_beat(0);
    first_wait = last_wait;
    $display("idle_run: first beat after the quiet window taken %0d cycles after in_valid rose", first_wait);
    if (first_wait > WAKE_LIMIT)
      report_error($sformatf("the first beat after a sleep waited %0d cycles, limit %0d", first_wait, WAKE_LIMIT));

    // Sweep the pause before each beat across the sleep point
    for (int i = 1; i < source.count; i++) begin
      repeat (i % DELAY_SPAN) @(negedge core_clk);
      release_beat(i);
    end
    drain = 0;
    while (!sink.done()) begin
      @(posedge core_clk);
      drain++;
      if (drain > 400000) begin
        report_error($sformatf("output beat %0d of %0d not seen", sink.next, sink.count));
        finish_run();
      end
    end
    $display("idle_run: %0d input beats taken, %0d transfers seen, %0d of %0d output beats matched the model",
             source.accepted, transfers, sink.next, sink.count);
    if (source.accepted != source.count || transfers != source.count)
      report_error($sformatf("%0d transfers for %0d input beats", transfers, source.count));

    quiet_window("after the stream", enabled_after);

    // Report how the beats met the sleep
    $display("idle_run: %0d beats waited behind a low in_ready, the longest %0d cycles", wakes, longest_wake);
    for (int k = 0; k < 4; k++)
      $display("idle_run: in_valid rose %0d cycles after in_ready fell, mid-block: %0d beats", k, offset_hits[k]);
    if (offset_hits[0] == 0)
      report_error("no beat rose in the cycle in which in_ready fell for the sleep");
    if (offset_hits[1] == 0)
      report_error("no beat rose one cycle after in_ready fell for the sleep");
    if (longest_wake > WAKE_LIMIT)
      report_error($sformatf("a beat waited %0d cycles behind a low in_ready, limit %0d", longest_wake, WAKE_LIMIT));

    $display("FIGURE idle_enabled_before %0d", enabled_before);
    $display("FIGURE idle_enabled_after %0d", enabled_after);
    $display("FIGURE first_wait_cycles %0d", first_wait);
    finish_run();
  end

endmodule
