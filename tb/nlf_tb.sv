// NLF top-level testbench

module nlf_tb;

  import nlf_tb_pkg::*;

  // run options
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 0;
  real period_ns = 0.709;
  int period_ps = 709;
  int cfg_offset_ps = 0;
  logic [31:0] random_state = 32'h0;

  // clocks and resets
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;
  longint core_cycle = 0;
  longint cycle_limit = 2500000;
  bit reset_checks = 0;
  bit core_reset_seen = 0;

  // ports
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
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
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

  // bench state
  int lanes = 0;
  int blocks_since_reset = 0;
  bit expect_busy_error = 0;
  logic [31:0] shadow [int];

  // phase data
  logic [31:0] sizes [4];
  logic [47:0] setup [MAX_SETUP];
  int setup_count = 0;
  int in_count = 0;
  int out_count = 0;
  logic [31:0] phase_flags = 0;
  logic [31:0] phase_sticky = 0;
  int phase_blocks = 0;
  int block_input_end [MAX_BLOCKS];
  logic [31:0] block_sticky [MAX_BLOCKS];
  string phase_label = "";

  // count cycles, stop a run that never ends, check ports in reset
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == cycle_limit) begin
      report_error($sformatf("watchdog: %s still running after %0d core_clk cycles", test_name, cycle_limit));
      finish_run();
    end
    if (reset_checks && core_rst_n === 1'b0 && core_reset_seen && (in_ready !== 1'b0 || out_valid !== 1'b0))
      report_error($sformatf("in_ready %b out_valid %b while the core is in reset, cycle %0d",
                             in_ready, out_valid, core_cycle));
    if (reset_checks && core_rst_n === 1'b1 && $isunknown(in_ready))
      report_error($sformatf("in_ready unknown at cycle %0d", core_cycle));
    core_reset_seen = core_rst_n === 1'b0;
  end

  function automatic logic [31:0] next_random();
    random_state = scramble(random_state);
    return random_state;
  endfunction

  // end of run
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  task automatic start_clocks();
    int high_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    fork
      forever begin
        #((period_ps - high_ps) * 1ps);
        core_clk = 1;
        #(high_ps * 1ps);
        core_clk = 0;
      end
      begin
        #(cfg_offset_ps * 1ps);
        forever begin
          cfg_clk = 1;
          #(2500 * 1ps);
          cfg_clk = 0;
          #(2500 * 1ps);
        end
      end
    join_none
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // register access helpers
  task automatic read_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    csr.read(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h (mask 0x%08h)",
                             what, address, value, expected, mask));
  endtask

  function automatic bit is_config(logic [15:0] address);
    int offset;
    if (address >= REG_THRESH0 && address <= REG_THRESH2)
      return 1;
    if (address == REG_WEIGHT_ADDR)
      return 1;
    if (address >= 16'h0100 && address < 16'h0200) begin
      offset = int'(address[5:0]);
      return param_listed(offset);
    end
    return 0;
  endfunction

  function automatic logic [31:0] config_mask(logic [15:0] address);
    if (address >= REG_THRESH0 && address <= REG_THRESH2)
      return 32'h0000_00FF;
    if (address == REG_WEIGHT_ADDR)
      return 32'h0000_01FF;
    return param_mask(int'(address[5:0]));
  endfunction

  function automatic logic [31:0] shadow_of(logic [15:0] address);
    if (shadow.exists(int'(address)))
      return shadow[int'(address)];
    return 32'd0;
  endfunction

  // write a register while idle, following WEIGHT_ADDR as the block does
  task automatic idle_write(logic [15:0] address, logic [31:0] data);
    csr.write(address, data);
    if (is_config(address))
      shadow[int'(address)] = data & config_mask(address);
    if (address == REG_WEIGHT_HI)
      shadow[int'(REG_WEIGHT_ADDR)] = (shadow_of(REG_WEIGHT_ADDR) + 1) & 32'h1FF;
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      csr.read(REG_STATUS, status);
      if (status[STATUS_IDLE] === 1'b1)
        return;
    end
    report_error($sformatf("%s: STATUS.idle not set after 200 reads (0x%08h)", what, status));
  endtask

  // resets

  task automatic power_up(bit write_first = 0);
    logic [31:0] value;
    bit ok;
    #(1ns);
    core_rst_n = 0;
    cfg_rst_n = 0;
    wait_core(3);
    reset_checks = 1;
    sink.checks_on = 1;
    source.checks_on = 1;
    wait_cfg(2);
    csr.checks_on = 1;
    wait_cfg(4);
    #((1 + next_random() % 4000) * 1ps);
    cfg_rst_n = 1;

    // Raise a read in the first cycle after the port reset ends, while the
    // core is still in reset. It must be performed once the core is out.
    // A threshold write instead is held 100 cycles, past the port's own reset
    // synchronizer and the request synchronizer, so that it is decoded in the
    // first cycles after the core reset ends. It must not be refused, because
    // nothing can be in flight then.
    if (write_first) begin
      csr.raise(1, REG_THRESH1, 32'h0000_00A7);
      wait_core(100);
    end
    else begin
      csr.raise(0, REG_ID, 32'd0);
      wait_core(12);
    end
    #((1 + next_random() % (period_ps - 2)) * 1ps);
    core_rst_n = 1;
    csr.wait_ack(value, ok);
    csr.lower();
    csr.wait_release(ok);
    if (write_first) begin
      read_check(REG_STATUS, 32'd1, 32'hFFFF_FFFF, "STATUS after a write raised in the power-up reset");
      read_check(REG_THRESH1, 32'h0000_00A7, 32'hFFFF_FFFF, "THRESH1 written in the power-up reset");
      csr.read(REG_ID, value);
    end
    if (value[31:8] !== ID_UPPER[31:8] || value[7:0] < 8'd4 || value[7:0] > 8'd10)
      report_error($sformatf("ID read 0x%08h, expected 0x4E4C01pp with P from 4 to 10", value));
    lanes = int'(value[7:0]);
    $display("ID 0x%08h, P = %0d", value, lanes);
    blocks_since_reset = 0;
    shadow.delete();
  endtask

  // Assert the core reset at a random point of the clock period. in_ready
  // and out_valid must fall at once, since the port qualification uses the
  // synchronizer output.
  task automatic core_reset(int hold_cycles);
    @(posedge core_clk);
    #((1 + next_random() % (period_ps - 2)) * 1ps);
    core_rst_n = 0;
    source.abandon();
    sink.abandon();
    #(10ps);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      report_error($sformatf("in_ready %b out_valid %b 10 ps after core_rst_n fell", in_ready, out_valid));
    wait_core(hold_cycles);
    #((1 + next_random() % (period_ps - 2)) * 1ps);
    core_rst_n = 1;
    blocks_since_reset = 0;
    expect_busy_error = 0;
    shadow.delete();
  endtask

  // Raise a threshold write while a core reset is held. It is decoded in the
  // first cycles after the reset and must be taken, with no busy_error.
  task automatic core_reset_with_write(logic [31:0] data);
    logic [31:0] value;
    bit ok;
    fork
      core_reset(40);
      begin
        wait (core_rst_n === 1'b0);
        csr.raise(1, REG_THRESH1, data);
      end
    join
    csr.wait_ack(value, ok);
    csr.lower();
    csr.wait_release(ok);
  endtask

  task automatic cfg_reset(int hold_cycles);
    @(posedge cfg_clk);
    #((1 + next_random() % 4998) * 1ps);
    cfg_reset_now(hold_cycles);
  endtask

  task automatic cfg_reset_now(int hold_cycles);
    cfg_rst_n = 0;
    #(10ps);
    if (csr_ack !== 1'b0)
      report_error($sformatf("csr_ack %b 10 ps after cfg_rst_n fell", csr_ack));
    wait_cfg(hold_cycles);
    #((1 + next_random() % 4998) * 1ps);
    cfg_rst_n = 1;
  endtask

  // registers after a core reset, read from the first cycle after it ends
  task automatic check_after_core_reset(string what);
    read_check(REG_CTRL, 32'd0, 32'hFFFF_FFFF, what);
    read_check(REG_STATUS, 32'd1, 32'hFFFF_FFFF, what);
    read_check(REG_BLOCK_COUNT, 32'd0, 32'hFFFF_FFFF, what);
    read_check(REG_THRESH0, 32'd0, 32'hFFFF_FFFF, what);
    read_check(REG_THRESH2, 32'd0, 32'hFFFF_FFFF, what);
    read_check(REG_WEIGHT_ADDR, 32'd0, 32'hFFFF_FFFF, what);
    read_check(param_address(3, 'h21), 32'd0, 32'hFFFF_FFFF, what);
  endtask

  // phases of a case

  function automatic string phase_dir(string name, int phase);
    return $sformatf("%s/%s/p%0d", case_root, name, phase);
  endfunction

  function automatic bit phase_exists(string name, int phase);
    int fd;
    fd = $fopen({phase_dir(name, phase), "/sizes.hex"}, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_phase(string name, int phase);
    string dir;
    bit ok;
    dir = phase_dir(name, phase);
    phase_label = $sformatf("%s p%0d", name, phase);
    if (!phase_exists(name, phase)) begin
      report_error($sformatf("%s/sizes.hex not found (run from the project root, or give +cases=DIR)", dir));
      finish_run();
    end

    for (int i = 0; i < 4; i++)
      sizes[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "/sizes.hex"}, sizes);
    for (int i = 0; i < 4; i++)
      if ($isunknown(sizes[i]) || sizes[i] == 32'hFFFF_FFFF) begin
        report_error($sformatf("%s/sizes.hex: line %0d missing or malformed", dir, i + 1));
        finish_run();
      end
    setup_count = int'(sizes[0]);
    in_count = int'(sizes[1]);
    out_count = int'(sizes[2]);
    phase_flags = sizes[3];

    if (setup_count > MAX_SETUP - 1) begin
      report_error($sformatf("%s: %0d setup lines, the bench holds %0d", dir, setup_count, MAX_SETUP - 1));
      finish_run();
    end
    for (int i = 0; i < MAX_SETUP; i++)
      setup[i] = {48{1'b1}};
    if (setup_count > 0)
      $readmemh({dir, "/setup.hex"}, setup);
    for (int i = 0; i < setup_count; i++)
      if ($isunknown(setup[i]) || setup[i] == {48{1'b1}}) begin
        report_error($sformatf("%s/setup.hex: line %0d missing or malformed", dir, i + 1));
        finish_run();
      end
    if (setup[setup_count] != {48{1'b1}}) begin
      report_error($sformatf("%s/setup.hex: more lines than the %0d in sizes.hex", dir, setup_count));
      finish_run();
    end

    source.load({dir, "/in.hex"}, in_count, ok);
    if (ok)
      sink.load({dir, "/out.hex"}, out_count, ok);
    if (!ok)
      finish_run();
    source.label = phase_label;
    sink.label = phase_label;
    derive_expectations(dir);
    $display("%s: %0d setup writes, %0d input beats, %0d output blocks, flags %0h",
             phase_label, setup_count, in_count, phase_blocks, phase_flags);
  endtask

  // Frame the input as the block does, to know the blocks and the sticky
  // bits to expect.
  task automatic derive_expectations(string dir);
    int index;
    int length;
    bit ended;
    logic [31:0] sticky;
    index = 0;
    phase_blocks = 0;
    phase_sticky = 0;
    while (index < in_count) begin
      if (phase_blocks == MAX_BLOCKS) begin
        report_error($sformatf("%s/in.hex has more than %0d blocks", dir, MAX_BLOCKS));
        finish_run();
      end
      sticky = 0;
      if (source.beats[index][7:0] >= 8'd30)
        sticky[STATUS_COLUMN] = 1;
      length = 0;
      ended = 0;
      while (index < in_count && !ended) begin
        length++;
        ended = source.beats[index][160] || length == BLOCK_BEATS;
        index++;
      end
      if (!ended) begin
        report_error($sformatf("%s/in.hex ends inside a block", dir));
        finish_run();
      end
      if (length < BLOCK_BEATS)
        sticky[STATUS_FRAMING] = 1;
      else if (!source.beats[index - 1][160]) begin
        sticky[STATUS_FRAMING] = 1;
        ended = 0;
        while (index < in_count && !ended) begin
          ended = source.beats[index][160];
          index++;
        end
      end
      block_input_end[phase_blocks] = index;
      block_sticky[phase_blocks] = sticky;
      phase_sticky |= sticky;
      phase_blocks++;
    end
    if (phase_blocks * BLOCK_BEATS != out_count) begin
      report_error($sformatf("%s: in.hex frames %0d blocks but out.hex has %0d beats", dir, phase_blocks, out_count));
      finish_run();
    end
  endtask

  // Clear the sticky bits one at a time, checking that the others stay.
  task automatic clear_sticky(logic [31:0] expected, string what);
    logic [31:0] remaining;
    remaining = expected;
    csr.write(REG_STATUS, 32'd0);
    read_check(REG_STATUS, remaining, 32'hFFFF_FFFF, {what, " after writing 0"});
    for (int bit_index = STATUS_FRAMING; bit_index <= STATUS_BUSY_ERROR; bit_index++)
      if (remaining[bit_index]) begin
        csr.write(REG_STATUS, 32'd1 << bit_index);
        remaining[bit_index] = 0;
        read_check(REG_STATUS, remaining, 32'hFFFF_FFFF, $sformatf("%s after clearing bit %0d", what, bit_index));
      end
  endtask

  task automatic apply_setup();
    logic [31:0] status;
    csr.read(REG_STATUS, status);
    if (status[STATUS_IDLE] !== 1'b1)
      report_error($sformatf("%s: STATUS 0x%08h before the setup, expected idle", phase_label, status));
    for (int i = 0; i < setup_count; i++)
      idle_write(setup[i][47:32], setup[i][31:0]);
  endtask

  task automatic start_stream();
    source.running = 1;
    csr.write(REG_CTRL, 32'd1);
  endtask

  task automatic start_phase();
    apply_setup();
    start_stream();
  endtask

  // Wait for the phase to drain. The limit is on cycles without any
  // transfer, so that back-pressure does not trip it.
  task automatic wait_phase(int stall_limit = 150000);
    int quiet;
    int progress;
    int seen;
    quiet = 0;
    seen = -1;
    while (!(sink.done() && source.done())) begin
      @(posedge core_clk);
      progress = source.accepted + sink.next;
      if (progress != seen) begin
        seen = progress;
        quiet = 0;
      end
      else
        quiet++;
      if (quiet > stall_limit) begin
        report_error($sformatf("%s: no transfer for %0d cycles, input beat %0d of %0d, output beat %0d of %0d",
                               phase_label, stall_limit, source.next, source.count, sink.next, sink.count));
        finish_run();
      end
    end
  endtask

  task automatic finish_phase();
    logic [31:0] expected;
    csr.write(REG_CTRL, 32'd0);
    wait_idle(phase_label);
    source.running = 0;
    blocks_since_reset += phase_blocks;
    expected = 32'd1 | phase_sticky;
    expected[STATUS_BUSY_ERROR] = expect_busy_error;
    read_check(REG_STATUS, expected, 32'hFFFF_FFFF, {phase_label, " STATUS at the end"});
    read_check(REG_BLOCK_COUNT, 32'(blocks_since_reset), 32'hFFFF_FFFF, {phase_label, " BLOCK_COUNT at the end"});
    if ((expected & STATUS_STICKY) != 0)
      clear_sticky(expected, {phase_label, " STATUS"});
    expect_busy_error = 0;
    $display("%s: passed at cycle %0d", phase_label, core_cycle);
  endtask

  // A phase with flag bit 1 is cut by a core reset once the header and rows 0
  // to 2 of its last block have been compared, since the top border of a
  // block changes no later row. That reset stands for the reset that the
  // next phase must ask for.
  task automatic run_case(string name);
    int phase;
    bit cut;
    phase = 0;
    cut = 0;
    while (phase == 0 || phase_exists(name, phase)) begin
      load_phase(name, phase);
      if (cut && !phase_flags[0])
        report_error($sformatf("%s follows a cut phase but has no core reset flag", phase_label));
      // Load the phase again after the reset, which drops the expected beats
      if (phase_flags[0] && !cut) begin
        core_reset(20);
        load_phase(name, phase);
      end
      if (phase_flags[0])
        check_after_core_reset({phase_label, " after the core reset"});
      start_phase();
      cut = phase_flags[1];
      if (cut) begin
        wait_until_output((phase_blocks - 1) * BLOCK_BEATS + CUT_BEATS);
        core_reset(20);
        $display("%s: cut by a core reset after output beat %0d, at cycle %0d", phase_label, sink.next, core_cycle);
      end
      else begin
        wait_phase();
        finish_phase();
      end
      phase++;
    end
    if (cut)
      check_after_core_reset({phase_label, " after the cut"});
  endtask

  // tests

  task automatic test_workload();
    longint latency;
    longint interval;
    longint longest;
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;

    source.gap_percent = 0;
    sink.ready_percent = 100;
    power_up();
    load_phase("workload", 0);
    if (phase_blocks < 4) begin
      report_error($sformatf("the workload has %0d blocks, the figures need 4", phase_blocks));
      finish_run();
    end
    start_phase();
    wait_phase();

    latency = sink.block_end_cycle[0] - source.first_accept_cycle;
    longest = 0;
    for (int i = 1; i < phase_blocks; i++) begin
      interval = sink.block_end_cycle[i] - sink.block_end_cycle[i - 1];
      $display("workload: block %0d ended %0d cycles after block %0d", i, interval, i - 1);
      if (interval > longest)
        longest = interval;
    end
    load_start = sink.block_end_ns[1];
    load_end = sink.block_end_ns[2];
    finish_phase();

    // Keep the port quiet through the idle window.
    wait_core(200);
    idle_start = $realtime / 1ns;
    for (int i = 0; i < 5000; i++) begin
      @(posedge core_clk);
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        report_error($sformatf("in_ready %b out_valid %b in the idle window", in_ready, out_valid));
    end
    idle_end = $realtime / 1ns;

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE block_cycles %0d", longest);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE load_start_ns %0d", $rtoi(load_start) + 1);
    $display("FIGURE load_end_ns %0d", $rtoi(load_end));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start) + 1);
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
  endtask

  task automatic test_backpressure();
    source.gap_percent = 10 + int'(next_random() % 50);
    source.scramble_idle = 1;
    sink.ready_percent = 30 + int'(next_random() % 60);
    sink.stall_permille = 10 + int'(next_random() % 30);
    sink.stall_max = 300 + int'(next_random() % 2000);
    $display("backpressure: input gaps %0d%%, out_ready %0d%%, stalls %0d per 1024 offered beats of up to %0d cycles",
             source.gap_percent, sink.ready_percent, sink.stall_permille, sink.stall_max);
    power_up();
    run_case("backpressure");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] address;
    logic [15:0] config_list [$];
    logic [15:0] unlisted [$];
    logic [31:0] pattern;

    power_up();

    // list the configuration registers
    config_list = {REG_THRESH0, REG_THRESH1, REG_THRESH2, REG_WEIGHT_ADDR};
    for (int s = 0; s < 4; s++)
      for (int offset = 0; offset < 'h22; offset++)
        config_list.push_back(param_address(s, offset));

    // check reset values
    read_check(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL reset value");
    read_check(REG_STATUS, 32'd1, 32'hFFFF_FFFF, "STATUS reset value");
    read_check(REG_BLOCK_COUNT, 32'd0, 32'hFFFF_FFFF, "BLOCK_COUNT reset value");
    foreach (config_list[i])
      read_check(config_list[i], 32'd0, 32'hFFFF_FFFF, "reset value");
    csr.read(REG_WEIGHT_LO, value);
    csr.read(REG_WEIGHT_HI, value);
    read_check(REG_STATUS, 32'd1, 32'hFFFF_FFFF, "STATUS after weight reads while idle");

    // give every configuration register its own value
    foreach (config_list[i])
      idle_write(config_list[i], scramble(32'(config_list[i]) * 32'h9E37_79B1));
    foreach (config_list[i])
      read_check(config_list[i], shadow_of(config_list[i]), 32'hFFFF_FFFF, "distinct value");

    // unlisted addresses read 0 and write nothing
    unlisted = {16'h0007, 16'h000B, 16'h000C, 16'h00FF, 16'h0122, 16'h013F, 16'h0170, 16'h01FF,
                16'h0200, 16'h1004, 16'h1100, 16'h8001, 16'hFFFF};
    foreach (unlisted[i])
      csr.write(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i])
      read_check(unlisted[i], 32'd0, 32'hFFFF_FFFF, "unlisted address");
    read_check(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after writes to unlisted addresses");
    csr.write(REG_CTRL, 32'd0);
    read_check(REG_STATUS, 32'd1, 32'hFFFF_FFFF, "STATUS after writes to unlisted addresses");
    foreach (config_list[i])
      read_check(config_list[i], shadow_of(config_list[i]), 32'hFFFF_FFFF, "after writes to unlisted addresses");

    // fields are as wide as listed
    foreach (config_list[i]) begin
      idle_write(config_list[i], 32'hFFFF_FFFF);
      read_check(config_list[i], config_mask(config_list[i]), 32'hFFFF_FFFF, "all ones written");
    end
    foreach (config_list[i]) begin
      idle_write(config_list[i], 32'd0);
      read_check(config_list[i], 32'd0, 32'hFFFF_FFFF, "zero written");
    end

    // read-only registers ignore writes
    csr.write(REG_ID, 32'd0);
    read_check(REG_ID, ID_UPPER | 32'(lanes), 32'hFFFF_FFFF, "ID after a write");
    csr.write(REG_BLOCK_COUNT, 32'hFFFF_FFFF);
    read_check(REG_BLOCK_COUNT, 32'd0, 32'hFFFF_FFFF, "BLOCK_COUNT after a write");
    csr.write(REG_STATUS, 32'hFFFF_FFFE);
    read_check(REG_STATUS, 32'd1, 32'hFFFF_FFFF, "STATUS after a write");
    csr.write(REG_CTRL, 32'hFFFF_FFFE);
    read_check(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL bits above run");

    // weight window: one word in each set
    idle_write(REG_WEIGHT_ADDR, 32'hFFFF_FFFF);
    read_check(REG_WEIGHT_ADDR, 32'h1FF, 32'hFFFF_FFFF, "WEIGHT_ADDR width");
    for (int s = 0; s < 4; s++) begin
      idle_write(REG_WEIGHT_ADDR, 32'(128 * s + 100));
      idle_write(REG_WEIGHT_LO, 32'h1111_0000 * 32'(s + 1) + 32'h0000_0A0A);
      idle_write(REG_WEIGHT_HI, 32'h0101_0101 * 32'(s + 3) + 32'hB000_0000);
      read_check(REG_WEIGHT_ADDR, 32'(128 * s + 101), 32'hFFFF_FFFF, "WEIGHT_ADDR after a word");
    end
    for (int s = 0; s < 4; s++) begin
      idle_write(REG_WEIGHT_ADDR, 32'(128 * s + 100));
      read_check(REG_WEIGHT_LO, 32'h1111_0000 * 32'(s + 1) + 32'h0000_0A0A, 32'hFFFF_FFFF,
                 $sformatf("weight word %0d low half", 128 * s + 100));
      read_check(REG_WEIGHT_HI, 32'h0101_0101 * 32'(s + 3) + 32'hB000_0000, 32'hFFFF_FFFF,
                 $sformatf("weight word %0d high half", 128 * s + 100));
      read_check(REG_WEIGHT_ADDR, 32'(128 * s + 100), 32'hFFFF_FFFF, "WEIGHT_ADDR after weight reads");
    end

    // weight window: consecutive words, the staged half and the stored half
    idle_write(REG_WEIGHT_ADDR, 32'd110);
    idle_write(REG_WEIGHT_LO, 32'hA000_0001);
    idle_write(REG_WEIGHT_HI, 32'hB000_0001);
    idle_write(REG_WEIGHT_LO, 32'hA000_0002);
    idle_write(REG_WEIGHT_HI, 32'hB000_0002);
    idle_write(REG_WEIGHT_HI, 32'hB000_0003);
    read_check(REG_WEIGHT_ADDR, 32'd113, 32'hFFFF_FFFF, "WEIGHT_ADDR after three words");
    idle_write(REG_WEIGHT_ADDR, 32'd110);
    read_check(REG_WEIGHT_LO, 32'hA000_0001, 32'hFFFF_FFFF, "weight word 110 low half");
    read_check(REG_WEIGHT_HI, 32'hB000_0001, 32'hFFFF_FFFF, "weight word 110 high half");
    idle_write(REG_WEIGHT_ADDR, 32'd111);
    read_check(REG_WEIGHT_LO, 32'hA000_0002, 32'hFFFF_FFFF, "weight word 111 low half");
    read_check(REG_WEIGHT_HI, 32'hB000_0002, 32'hFFFF_FFFF, "weight word 111 high half");
    idle_write(REG_WEIGHT_ADDR, 32'd112);
    read_check(REG_WEIGHT_LO, 32'hA000_0002, 32'hFFFF_FFFF, "weight word 112 reuses the staged low half");
    read_check(REG_WEIGHT_HI, 32'hB000_0003, 32'hFFFF_FFFF, "weight word 112 high half");
    idle_write(REG_WEIGHT_LO, 32'hA000_0004);
    read_check(REG_WEIGHT_LO, 32'hA000_0002, 32'hFFFF_FFFF, "WEIGHT_LO reads the stored word, not the staged half");

    // prepare word 118 with a staged half for the checks while not idle
    idle_write(REG_WEIGHT_ADDR, 32'd118);
    idle_write(REG_WEIGHT_LO, 32'hC000_0118);
    idle_write(REG_WEIGHT_HI, 32'hD000_0118);
    idle_write(REG_WEIGHT_ADDR, 32'd118);
    idle_write(REG_WEIGHT_LO, 32'hE000_0118);

    // not idle with CTRL.run set and nothing in flight
    csr.write(REG_CTRL, 32'd1);
    read_check(REG_CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL.run set");
    read_check(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS with run set and nothing in flight");

    // a refused write sets busy_error, which only a 1 clears
    csr.write(REG_THRESH0, 32'h0000_005A);
    read_check(REG_THRESH0, 32'd0, 32'hFFFF_FFFF, "THRESH0 written while not idle");
    read_check(REG_STATUS, 32'h400, 32'hFFFF_FFFF, "busy_error after a refused write");
    csr.write(REG_STATUS, 32'h0000_0000);
    read_check(REG_STATUS, 32'h400, 32'hFFFF_FFFF, "busy_error after writing 0");
    csr.write(REG_STATUS, 32'h0000_0303);
    read_check(REG_STATUS, 32'h400, 32'hFFFF_FFFF, "busy_error after writing other bits");
    csr.write(REG_STATUS, 32'h0000_0400);
    read_check(REG_STATUS, 32'h000, 32'hFFFF_FFFF, "busy_error after writing 1");

    // every kind of configuration write is refused
    foreach (config_list[i]) begin
      if (i % 9 != 0 && i > 4)
        continue;
      address = config_list[i];
      csr.write(address, 32'h00A5_5A5A);
      read_check(address, shadow_of(address), 32'hFFFF_FFFF, "configuration written while not idle");
      read_check(REG_STATUS, 32'h400, 32'hFFFF_FFFF, "busy_error after a refused configuration write");
      csr.write(REG_STATUS, 32'h0000_0400);
    end
    csr.write(REG_WEIGHT_LO, 32'h0BAD_0001);
    read_check(REG_STATUS, 32'h400, 32'hFFFF_FFFF, "busy_error after WEIGHT_LO written while not idle");
    csr.write(REG_STATUS, 32'h0000_0400);
    csr.write(REG_WEIGHT_HI, 32'h0BAD_0002);
    read_check(REG_STATUS, 32'h400, 32'hFFFF_FFFF, "busy_error after WEIGHT_HI written while not idle");
    csr.write(REG_STATUS, 32'h0000_0400);
    read_check(REG_WEIGHT_ADDR, 32'd118, 32'hFFFF_FFFF, "WEIGHT_ADDR after a refused WEIGHT_HI");
    read_check(REG_WEIGHT_LO, 32'd0, 32'hFFFF_FFFF, "WEIGHT_LO read while not idle");
    read_check(REG_STATUS, 32'h400, 32'hFFFF_FFFF, "busy_error after a weight read while not idle");
    csr.write(REG_STATUS, 32'h0000_0400);
    read_check(REG_WEIGHT_HI, 32'd0, 32'hFFFF_FFFF, "WEIGHT_HI read while not idle");
    read_check(REG_STATUS, 32'h400, 32'hFFFF_FFFF, "busy_error after a weight read while not idle");
    csr.write(REG_STATUS, 32'h0000_0400);
    read_check(REG_ID, ID_UPPER | 32'(lanes), 32'hFFFF_FFFF, "ID while not idle");
    read_check(REG_BLOCK_COUNT, 32'd0, 32'hFFFF_FFFF, "BLOCK_COUNT while not idle");
    read_check(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after the refused accesses");

    // back to idle: the refused weight accesses left no trace
    csr.write(REG_CTRL, 32'd0);
    read_check(REG_STATUS, 32'd1, 32'hFFFF_FFFF, "STATUS with run clear");
    read_check(REG_WEIGHT_LO, 32'hC000_0118, 32'hFFFF_FFFF, "weight word 118 low half after refused writes");
    read_check(REG_WEIGHT_HI, 32'hD000_0118, 32'hFFFF_FFFF, "weight word 118 high half after refused writes");
    idle_write(REG_WEIGHT_HI, 32'hF000_0118);
    read_check(REG_WEIGHT_ADDR, 32'd119, 32'hFFFF_FFFF, "WEIGHT_ADDR after the word");
    idle_write(REG_WEIGHT_ADDR, 32'd118);
    read_check(REG_WEIGHT_LO, 32'hE000_0118, 32'hFFFF_FFFF, "weight word 118 takes the half staged while idle");
    read_check(REG_WEIGHT_HI, 32'hF000_0118, 32'hFFFF_FFFF, "weight word 118 high half");

    // first phase, with accesses while its block is in flight
    load_phase("registers", 0);
    source.gap_percent = 60;
    start_phase();
    wait_until_accepted(30);
    csr.write(REG_CTRL, 32'd0);
    read_check(REG_STATUS, 32'h2, 32'h3, "STATUS while a block is in flight");
    read_check(REG_BLOCK_COUNT, 32'd0, 32'hFFFF_FFFF, "BLOCK_COUNT while a block is in flight");
    read_check(REG_THRESH0, shadow_of(REG_THRESH0), 32'hFFFF_FFFF, "THRESH0 read while a block is in flight");
    read_check(REG_THRESH2, shadow_of(REG_THRESH2), 32'hFFFF_FFFF, "THRESH2 read while a block is in flight");
    read_check(param_address(1, 'h09), shadow_of(param_address(1, 'h09)), 32'hFFFF_FFFF,
               "L1_SCALE read while a block is in flight");
    csr.write(REG_THRESH1, ~shadow_of(REG_THRESH1));
    read_check(REG_THRESH1, shadow_of(REG_THRESH1), 32'hFFFF_FFFF, "THRESH1 written while a block is in flight");
    read_check(REG_WEIGHT_HI, 32'd0, 32'hFFFF_FFFF, "WEIGHT_HI read while a block is in flight");
    expect_busy_error = 1;
    if (source.done())
      $display("registers: note, the block was fully accepted before CTRL.run was cleared");

    // the rest of the block is taken with run clear, then nothing more
    wait_source_done();
    wait_core(50);
    source.offer_junk = 1;
    wait_core(400);
    source.offer_junk = 0;

    // BLOCK_COUNT and busy change when the last beat is taken
    sink.hold_at = BLOCK_BEATS - 1;
    wait_until_held(BLOCK_BEATS - 1);
    wait_core(30);
    read_check(REG_BLOCK_COUNT, 32'd0, 32'hFFFF_FFFF, "BLOCK_COUNT with the last beat held");
    read_check(REG_STATUS, 32'h2, 32'h3, "STATUS with the last beat held");
    sink.hold_at = -1;
    wait_phase();
    read_check(REG_BLOCK_COUNT, 32'd1, 32'hFFFF_FFFF, "BLOCK_COUNT after the last beat");
    read_check(REG_STATUS, 32'h1, 32'h3, "STATUS after the last beat");
    finish_phase();

    // second phase with its new thresholds and weight set
    load_phase("registers", 1);
    source.gap_percent = 0;
    start_phase();
    wait_phase();
    finish_phase();
  endtask

  task automatic wait_until_accepted(int beats);
    for (int i = 0; i < 100000 && source.accepted < beats; i++)
      @(posedge core_clk);
    if (source.accepted < beats) begin
      report_error($sformatf("%s: %0d input beats accepted, waited for %0d", phase_label, source.accepted, beats));
      finish_run();
    end
  endtask

  task automatic wait_until_output(int beats);
    for (int i = 0; i < 200000 && sink.next < beats; i++)
      @(posedge core_clk);
    if (sink.next < beats) begin
      report_error($sformatf("%s: %0d output beats taken, waited for %0d", phase_label, sink.next, beats));
      finish_run();
    end
  endtask

  task automatic wait_source_done();
    for (int i = 0; i < 100000 && !source.done(); i++)
      @(posedge core_clk);
    if (!source.done()) begin
      report_error($sformatf("%s: input stopped at beat %0d of %0d", phase_label, source.next, source.count));
      finish_run();
    end
  endtask

  // wait until beat number index is offered and held
  task automatic wait_until_held(int index);
    int i;
    for (i = 0; i < 200000; i++) begin
      @(posedge core_clk);
      if (sink.next == index && out_valid === 1'b1)
        break;
    end
    if (i == 200000) begin
      report_error($sformatf("%s: output beat %0d never offered", phase_label, index));
      finish_run();
    end
  endtask

  task automatic test_resets();
    int waited;

    power_up(1);
    load_phase("resets", 0);
    apply_setup();
    idle_write(REG_WEIGHT_LO, 32'hA5A5_5A5A);
    source.gap_percent = 0;
    start_stream();

    // Slow the second block's input, so that the core reset falls while
    // in_ready is high and an output beat is held.
    wait_until_accepted(BLOCK_BEATS);
    source.gap_percent = 97;
    wait_until_output(12);
    sink.hold = 1;
    for (waited = 0; waited < 4000; waited++) begin
      @(posedge core_clk);
      if (out_valid === 1'b1 && in_ready === 1'b1 && waited > 5)
        break;
    end
    if (out_valid !== 1'b1)
      report_error("resets: no output beat held before the core reset");
    if (in_ready !== 1'b1)
      $display("resets: note, in_ready was low at the core reset");
    $display("resets: core reset with output beat %0d held, input beat %0d of %0d accepted",
             sink.next, source.accepted, source.count);
    core_reset_with_write(32'h0000_005C);
    sink.hold = 0;
    source.offer_junk = 1;
    check_after_core_reset("after the core reset in traffic");
    read_check(REG_THRESH1, 32'h0000_005C, 32'hFFFF_FFFF, "THRESH1 written during the core reset in traffic");

    // in_ready stays low with run clear, and nothing stale leaves
    wait_core(500);

    // the staged lower half was cleared by the reset
    idle_write(REG_WEIGHT_ADDR, 32'd127);
    idle_write(REG_WEIGHT_HI, 32'h1234_5678);
    idle_write(REG_WEIGHT_ADDR, 32'd127);
    read_check(REG_WEIGHT_LO, 32'd0, 32'hFFFF_FFFF, "staged low half after the core reset");
    read_check(REG_WEIGHT_HI, 32'h1234_5678, 32'hFFFF_FFFF, "weight word 127 high half");

    // the second phase follows the reset and must pass
    source.offer_junk = 0;
    source.gap_percent = 0;
    wait_core(2);
    load_phase("resets", 1);
    if (!phase_flags[0])
      report_error("resets p1 does not carry the core reset flag");
    start_phase();

    // A port reset alone leaves the stream running, and an access in its
    // first cycle afterwards is performed.
    wait_until_output(30);
    cfg_reset(6);
    read_check(REG_STATUS, 32'h2, 32'h3, "STATUS read in the first cycle after the port reset");
    read_check(REG_CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL after the port reset");
    wait_phase();
    finish_phase();

    // Cut layer 1 of block (0,0) at two cycles in a row. Layer-1 groups leave
    // one requantization cycle in nine empty, so at least one of the two
    // resets falls while the last stages hold an entry.
    for (int offset = 0; offset < 2; offset++) begin
      load_phase("resets", 0);
      start_stream();
      wait_until_accepted(BLOCK_BEATS);
      wait_core(150 + offset);
      core_reset_with_write(32'h0000_0033 + 32'(offset));
      check_after_core_reset($sformatf("after a core reset in layer 1, cycle %0d", 150 + offset));
      read_check(REG_THRESH1, 32'h0000_0033 + 32'(offset), 32'hFFFF_FFFF, "THRESH1 written during a core reset in layer 1");
    end
  endtask

  // Check every access after a handshake that a reset interrupted. Each read
  // expects a different value, so stale data or a late acknowledge shows.
  task automatic check_later_accesses(string what, int trial);
    logic [31:0] value;
    value = 32'h11 * 32'(trial + 1);
    idle_write(REG_THRESH0, value);
    read_check(REG_THRESH0, value & 32'hFF, 32'hFFFF_FFFF, what);
    read_check(REG_ID, ID_UPPER | 32'(lanes), 32'hFFFF_FFFF, what);
    idle_write(REG_THRESH1, ~value);
    read_check(REG_THRESH1, ~value & 32'hFF, 32'hFFFF_FFFF, what);
    read_check(REG_STATUS, 32'd1, 32'hFFFF_FFFF, what);
    read_check(REG_THRESH0, value & 32'hFF, 32'hFFFF_FFFF, what);
  endtask

  // Write word address A with its staged half and reset the core at one
  // phase of the WEIGHT_HI handshake. The write must land once: either
  // before the reset (word A written, WEIGHT_ADDR back to 0) or after it
  // (word 0 written with a cleared low half, WEIGHT_ADDR 1), never both.
  task automatic handshake_trial(int phase, int delay, bit is_read, int trial,
                                 output bit served_early, output bit ack_back);
    logic [31:0] value;
    logic [31:0] word_a_lo;
    logic [31:0] word_a_hi;
    logic [31:0] word_0_lo;
    logic [31:0] word_0_hi;
    logic [31:0] address_after;
    logic [31:0] high;
    logic [8:0] address;
    bit ok;
    bit landed_early;
    bit landed_late;
    string moment;
    string kind;
    string expected_order;
    string what;

    served_early = 0;
    ack_back = 0;
    address = 9'(96 + trial % 16);
    high = 32'h7700_0000 + 32'(trial);
    case (phase)
      0: moment = "as the request rises";
      1: moment = $sformatf("%0d cycles after the request", delay);
      2: moment = "after the acknowledge";
      3: moment = "after the request fell";
      default: moment = "after the acknowledge fell";
    endcase
    kind = is_read ? string'("read") : string'("write");
    what = $sformatf("handshake trial %0d (%s, core reset %s)", trial, kind, moment);

    idle_write(REG_WEIGHT_ADDR, 32'd0);
    idle_write(REG_WEIGHT_LO, 32'h0000_0F0F);
    idle_write(REG_WEIGHT_HI, 32'h0000_F0F0);
    idle_write(REG_WEIGHT_ADDR, 32'(address));
    idle_write(REG_WEIGHT_LO, 32'h5500_0000);
    idle_write(REG_WEIGHT_HI, 32'h6600_0000);
    idle_write(REG_WEIGHT_ADDR, 32'(address));
    idle_write(REG_WEIGHT_LO, 32'h4400_0000 + 32'(trial));

    if (is_read)
      csr.raise(0, REG_ID, 32'd0);
    else
      csr.raise(1, REG_WEIGHT_HI, high);

    if (phase == 0) begin
      core_rst_n = 0;
      wait_core(16);
      #((1 + next_random() % (period_ps - 2)) * 1ps);
      core_rst_n = 1;
      csr.wait_ack(value, ok);
      csr.lower();
      csr.wait_release(ok);
    end
    else if (phase == 1) begin
      wait_core(delay);
      #((1 + next_random() % (period_ps - 2)) * 1ps);
      ack_back = csr_ack === 1'b1;
      if (ack_back)
        $display("%s: the acknowledge was already back", what);
      core_rst_n = 0;
      wait_core(16);
      #((1 + next_random() % (period_ps - 2)) * 1ps);
      core_rst_n = 1;
      csr.wait_ack(value, ok);
      csr.lower();
      csr.wait_release(ok);
    end
    else if (phase == 2) begin
      csr.wait_ack(value, ok);
      core_reset(16);
      wait_cfg(2);
      csr.lower();
      csr.wait_release(ok);
    end
    else if (phase == 3) begin
      csr.wait_ack(value, ok);
      csr.lower();
      @(posedge cfg_clk);
      core_reset(3);
      csr.wait_release(ok);
    end
    else begin
      csr.wait_ack(value, ok);
      csr.lower();
      csr.wait_release(ok);
      core_reset(16);
    end
    blocks_since_reset = 0;
    shadow.delete();

    // the first access follows the end of the reset or of the handshake
    if (is_read && value !== (ID_UPPER | 32'(lanes)))
      report_error($sformatf("%s: ID read returned 0x%08h", what, value));
    csr.read(REG_WEIGHT_ADDR, address_after);
    idle_write(REG_WEIGHT_ADDR, 32'(address));
    csr.read(REG_WEIGHT_LO, word_a_lo);
    csr.read(REG_WEIGHT_HI, word_a_hi);
    idle_write(REG_WEIGHT_ADDR, 32'd0);
    csr.read(REG_WEIGHT_LO, word_0_lo);
    csr.read(REG_WEIGHT_HI, word_0_hi);

    if (is_read) begin
      if (address_after !== 32'd0 || word_a_lo !== 32'h5500_0000 || word_a_hi !== 32'h6600_0000 ||
          word_0_lo !== 32'h0000_0F0F || word_0_hi !== 32'h0000_F0F0)
        report_error($sformatf("%s: a read changed the weights: WEIGHT_ADDR %0d, word A 0x%08h_%08h, word 0 0x%08h_%08h",
                               what, address_after, word_a_hi, word_a_lo, word_0_hi, word_0_lo));
    end
    else begin
      landed_early = address_after === 32'd0 && word_a_hi === high && word_a_lo === 32'h4400_0000 + 32'(trial) &&
               word_0_hi === 32'h0000_F0F0 && word_0_lo === 32'h0000_0F0F;
      landed_late = address_after === 32'd1 && word_a_hi === 32'h6600_0000 && word_a_lo === 32'h5500_0000 &&
              word_0_hi === high && word_0_lo === 32'd0;
      expected_order = (phase == 0) ? string'("after") : (phase >= 2) ? string'("before") : string'("before or after");
      if (!(landed_early || landed_late) || (phase == 0 && !landed_late) || (phase >= 2 && !landed_early))
        report_error($sformatf("%s: WEIGHT_ADDR %0d, word A 0x%08h_%08h, word 0 0x%08h_%08h (expected the write %s the reset, once)",
                               what, address_after, word_a_hi, word_a_lo, word_0_hi, word_0_lo, expected_order));
      else if (landed_early) begin
        served_early = 1;
        $display("%s: written before the reset", what);
      end
      else
        $display("%s: written after the reset", what);
    end
    check_later_accesses(what, trial);
  endtask

  task automatic test_handshake();
    logic [31:0] value;
    bit ok;
    bit served_early;
    bit ack_back;
    bit window_seen;
    int trial;

    power_up();
    trial = 0;
    for (int is_read = 0; is_read < 2; is_read++)
      for (int phase = 0; phase < 5; phase++) begin
        if (phase != 1) begin
          handshake_trial(phase, 0, is_read[0], trial, served_early, ack_back);
          trial++;
          continue;
        end

        // Step the reset later until the acknowledge is back, so that some
        // trial falls between the access and its acknowledge.
        window_seen = 0;
        ack_back = 0;
        for (int delay = 2; delay <= 60 && !ack_back; delay += 2) begin
          handshake_trial(phase, delay, is_read[0], trial, served_early, ack_back);
          trial++;
          if (served_early && !ack_back)
            window_seen = 1;
        end
        if (is_read == 0 && !window_seen)
          report_error("handshake: no core reset fell after a write was performed and before its acknowledge");
      end

    // A port reset after the acknowledge: the write stays done, and the
    // next access in the first cycle after the reset is served normally.
    idle_write(REG_THRESH2, 32'h0000_003C);
    csr.raise(1, REG_THRESH2, 32'h0000_00C3);
    csr.wait_ack(value, ok);
    cfg_reset(6);
    read_check(REG_THRESH2, 32'h0000_00C3, 32'hFFFF_FFFF, "THRESH2 written before a port reset");
    check_later_accesses("after a port reset in a handshake", trial);
    trial++;

    // A port reset just after the request: the write lands at most once.
    csr.raise(1, REG_THRESH2, 32'h0000_0099);
    #(2600ps);
    cfg_reset(6);
    csr.read(REG_THRESH2, value);
    if (value !== 32'h0000_00C3 && value !== 32'h0000_0099)
      report_error($sformatf("THRESH2 0x%08h after a port reset during its write", value));
    check_later_accesses("after a port reset as a request rose", trial);
    trial++;

    // Step a port reset through the request's way into the core, so that
    // some reset falls while the core performs the access.
    for (int delay_ns = 4; delay_ns <= 28; delay_ns += 2) begin
      trial++;
      idle_write(REG_THRESH2, 32'h0000_0011);
      if (delay_ns % 4 == 0)
        csr.raise(0, REG_WEIGHT_HI, 32'd0);
      else
        csr.raise(1, REG_THRESH2, 32'h0000_0022);
      #(delay_ns * 1ns + 1300ps);
      cfg_reset_now(3);
      csr.read(REG_THRESH2, value);
      if (value !== 32'h0000_0011 && value !== 32'h0000_0022)
        report_error($sformatf("THRESH2 0x%08h after a port reset %0d ns into its write", value, delay_ns));
      check_later_accesses($sformatf("after a port reset %0d ns into a request", delay_ns), trial);
    end
    trial++;

    // the shortest port reset, just after an acknowledge
    csr.raise(1, REG_THRESH2, 32'h0000_005A);
    csr.wait_ack(value, ok);
    cfg_reset(3);
    read_check(REG_THRESH2, 32'h0000_005A, 32'hFFFF_FFFF, "THRESH2 written before a short port reset");
    check_later_accesses("after a short port reset in a handshake", trial);

    // no acknowledge without a request
    wait_cfg(50);
  endtask

  // Step the framing case one block at a time, so that each block's own
  // sticky bits show in STATUS before the next block is offered.
  task automatic test_framing();
    logic [31:0] expected;
    source.gap_percent = 15;
    source.scramble_idle = 1;
    sink.ready_percent = 100;
    power_up();
    load_phase("framing", 0);
    apply_setup();
    source.stop_at = block_input_end[0];
    start_stream();
    for (int b = 0; b < phase_blocks; b++) begin
      source.stop_at = block_input_end[b];
      wait_until_output(BLOCK_BEATS * (b + 1));
      wait_core(20);
      expected = block_sticky[b];
      read_check(REG_STATUS, expected, 32'hFFFF_FFFF, $sformatf("framing block %0d STATUS", b));
      if (block_sticky[b] != 0)
        clear_sticky(expected, $sformatf("framing block %0d STATUS", b));
    end
    source.stop_at = -1;
    phase_sticky = 0;
    wait_phase();
    finish_phase();
  endtask

  task automatic test_plain(string name, int gap_percent, int ready_percent);
    source.gap_percent = gap_percent;
    source.scramble_idle = gap_percent > 0;
    sink.ready_percent = ready_percent;
    power_up();
    run_case(name);
  endtask

  // run
  initial begin
    if (1ps == 0)
      $fatal(1, "BENCH FAIL the time precision must be 1 ps or finer");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("seed=%d", seed))
      seed = int'($urandom % 1000000);
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.1 || period_ns > 100.0) begin
      report_error($sformatf("period_ns %f out of range", period_ns));
      finish_run();
    end
    random_state = scramble(32'(seed) ^ 32'h5EED_0000);
    source.random_state = scramble(random_state ^ 32'h0000_5A5A);
    sink.random_state = scramble(random_state ^ 32'h00A5_0000);
    cfg_offset_ps = int'(next_random() % 5000);
    $display("nlf_tb: test %s, seed %0d, core_clk %0.3f ns, cfg_clk 5 ns offset %0.3f ns, cases %s",
             test_name, seed, period_ns, cfg_offset_ps / 1000.0, case_root);
    start_clocks();

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "handshake": test_handshake();
      "edges": test_plain("edges", 30, 85);
      "framing": test_framing();
      "arith": test_plain("arith", 0, 100);
      "smoke": test_plain("smoke", 0, 100);
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    wait_core(20);
    finish_run();
  end

endmodule
