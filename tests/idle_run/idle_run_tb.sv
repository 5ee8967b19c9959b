// Loader sleep with CTRL.run set

module idle_run_tb;

  import nlf_tb_pkg::*;

  localparam int PERIOD_PS = 709;
  localparam int WINDOW_CYCLES = 5000;
  localparam int SETTLE_CYCLES = 200;
  localparam int WAKE_CYCLES = 2;
  localparam int SLEEP_LIMIT = 100;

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
  longint last_transfer_cycle = -1;
  longint rise_cycle = -1;
  longint boundary_rise_cycle = -1;
  int first_wait = -1;
  int boundary_wait = -1;
  int transfers = 0;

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
      if (in_valid === 1'b1 && !offer_before)
        rise_cycle = core_cycle;

      // Note the wait of the first beat and of the second block's header
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        if (transfers == 0)
          first_wait = int'(core_cycle - rise_cycle);
        if (transfers == BLOCK_BEATS) begin
          boundary_rise_cycle = rise_cycle;
          boundary_wait = int'(core_cycle - rise_cycle);
        end
        last_transfer_cycle = core_cycle;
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

  string dir = "tests/cases/smoke/p0";
  logic [31:0] sizes [4];
  logic [47:0] setup [MAX_SETUP];

  // Reset the core, load the case and write its setup
  task automatic restart();
    bit ok;
    source.abandon();
    sink.abandon();
    @(posedge core_clk);
    #(300ps);
    core_rst_n = 0;
    wait_core(20);
    #(300ps);
    core_rst_n = 1;
    source.load({dir, "/in.hex"}, int'(sizes[1]), ok);
    if (ok)
      sink.load({dir, "/out.hex"}, int'(sizes[2]), ok);
    if (!ok)
      finish_run();
    for (int i = 0; i < int'(sizes[0]); i++)
      csr.write(setup[i][47:32], setup[i][31:0]);
    ready_fall_cycle = -1;
    last_transfer_cycle = -1;
    boundary_rise_cycle = -1;
    first_wait = -1;
    boundary_wait = -1;
    transfers = 0;
  endtask

  // Set run and let the first block in, holding the second block's header
  task automatic first_block();
    int waited;
    source.stop_at = BLOCK_BEATS;
    source.running = 1;
    csr.write(REG_CTRL, 32'd1);
    waited = 0;
    while (source.accepted < BLOCK_BEATS) begin
      @(negedge core_clk);
      if (++waited > 200000) begin
        report_error($sformatf("input beat %0d of the first block not taken", source.accepted));
        finish_run();
      end
    end
  endtask

  // Let the whole case pass and check it against the model
  task automatic stream(string what);
    int waited;
    source.stop_at = -1;
    waited = 0;
    while (!(sink.done() && source.done())) begin
      @(posedge core_clk);
      if (++waited > 400000) begin
        report_error($sformatf("%s: input beat %0d of %0d, output beat %0d of %0d after %0d cycles",
                               what, source.next, source.count, sink.next, sink.count, waited));
        finish_run();
      end
    end
    wait_core(2);
    if (source.accepted != source.count || transfers != source.count || sink.next != sink.count)
      report_error($sformatf("%s: %0d transfers, %0d beats counted by the source, %0d in the case; %0d of %0d output beats",
                             what, transfers, source.accepted, source.count, sink.next, sink.count));
  endtask

  initial begin
    logic [31:0] value;
    int enabled_before;
    int enabled_after;
    int enabled_held;
    int sleep_delay;
    int quiet_wait;
    longint target;
    int offsets [$] = '{-2, -1, 0, 1, 2};

    void'($value$plusargs("case=%s", dir));
    $display("idle_run: case %s, core_clk %0d ps", dir, PERIOD_PS);

    // load the case
    $readmemh({dir, "/sizes.hex"}, sizes);
    if ($isunknown(sizes[0]) || $isunknown(sizes[1]) || $isunknown(sizes[2]) || sizes[2] < 2 * BLOCK_BEATS) begin
      report_error($sformatf("%s/sizes.hex not found or malformed, or fewer than two blocks", dir));
      finish_run();
    end
    $readmemh({dir, "/setup.hex"}, setup);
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

    // Hold the first beat with run set, then let the case pass
    restart();
    source.stop_at = 0;
    source.running = 1;
    csr.write(REG_CTRL, 32'd1);
    quiet_window("before the stream", enabled_before);
    stream("after the quiet window");
    quiet_wait = first_wait;
    $display("idle_run: after the quiet window the first beat was taken %0d cycles after in_valid rose", quiet_wait);
    if (quiet_wait != WAKE_CYCLES)
      report_error($sformatf("the first beat after a sleep waited %0d cycles, not %0d", quiet_wait, WAKE_CYCLES));
    quiet_window("after the stream", enabled_after);

    // Measure the sleep point after the first block: the first cycle with in_ready low for good
    restart();
    first_block();
    quiet_window("after the first block, next header held", enabled_held);
    sleep_delay = int'(ready_fall_cycle - last_transfer_cycle);
    $display("idle_run: last beat of the first block taken in cycle %0d, in_ready low from cycle %0d, %0d cycles",
             last_transfer_cycle, ready_fall_cycle, sleep_delay);
    if (in_ready !== 1'b0 || ready_fall_cycle <= last_transfer_cycle || sleep_delay > SLEEP_LIMIT) begin
      report_error($sformatf("in_ready %b %0d cycles after the first block, last fall %0d cycles after its last beat",
                             in_ready, SETTLE_CYCLES + WINDOW_CYCLES, sleep_delay));
      sleep_delay = -1;
    end
    stream("after the sleep point was measured");

    // Raise in_valid for the second header around the sleep point: offset 0 is the first cycle with in_ready low
    if (sleep_delay >= 0) begin
      foreach (offsets[k]) begin
        restart();
        first_block();
        target = last_transfer_cycle + sleep_delay + offsets[k];
        if (core_cycle >= target - 1)
          report_error($sformatf("offset %0d: cycle %0d already past the aim %0d", offsets[k], core_cycle, target));
        while (core_cycle < target - 1)
          @(negedge core_clk);
        source.stop_at = -1;
        stream($sformatf("offset %0d", offsets[k]));
        $display("idle_run: offset %0d: header rose in cycle %0d (aim %0d), taken %0d cycles later, %0d of %0d beats passed once, %0d output beats matched",
                 offsets[k], boundary_rise_cycle, target, boundary_wait, transfers, source.count, sink.next);
        if (boundary_rise_cycle != target)
          report_error($sformatf("offset %0d: in_valid rose in cycle %0d, not %0d", offsets[k], boundary_rise_cycle, target));
        // Check the wait: none before the sleep point, the wake-up delay from it on
        if (boundary_wait != (offsets[k] < 0 ? 0 : WAKE_CYCLES))
          report_error($sformatf("offset %0d: the header waited %0d cycles, not %0d", offsets[k], boundary_wait,
                                 offsets[k] < 0 ? 0 : WAKE_CYCLES));
      end
    end

    $display("FIGURE idle_enabled_before %0d", enabled_before);
    $display("FIGURE idle_enabled_after %0d", enabled_after);
    $display("FIGURE idle_enabled_held %0d", enabled_held);
    $display("FIGURE sleep_cycles %0d", sleep_delay);
    $display("FIGURE first_wait_cycles %0d", quiet_wait);
    finish_run();
  end

endmodule
