// Four-state reset testbench

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_HALF_NS = 0.3545;
  localparam real CFG_HALF_NS = 2.5;
  localparam int RESET_CYCLES = 8;

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          core_rst_n = 1'bx;
  logic          cfg_rst_n = 1'bx;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [159:0]  in_data = '0;
  logic          in_last = 1'b0;
  logic          out_valid;
  logic          out_ready = 1'b1;
  logic [159:0]  out_data;
  logic          out_last;
  logic          csr_req = 1'b0;
  logic          csr_we = 1'b0;
  logic [15:0]   csr_addr = '0;
  logic [31:0]   csr_wdata = '0;
  logic          csr_ack;
  logic [31:0]   csr_rdata;
  logic [15:0]   scan_out;

  // Which outputs must be known, and which must be low, in each domain
  logic core_known = 1'b0;
  logic cfg_known = 1'b0;
  logic core_low = 1'b0;
  logic cfg_low = 1'b0;
  int   unknown_core = 0;
  int   unknown_cfg = 0;
  int   high_in_reset = 0;
  int   checks_passed = 0;
  int   checks_failed = 0;
  int   lanes = 0;
  int   wake_cycles = 0;
  logic woke;

  nlf dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Clocks, cfg_clk started at an unrelated phase
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(1.13);
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  // Sample the control outputs at each falling edge
  always @(negedge core_clk) begin
    if (core_known && $isunknown({in_ready, out_valid, out_last})) begin
      if (unknown_core < 5) begin
        $display("reset_check: at %0.3f ns in_ready %b out_valid %b out_last %b", $realtime, in_ready, out_valid,
                 out_last);
      end
      unknown_core++;
    end
    if (core_low && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      if (high_in_reset < 5) begin
        $display("reset_check: at %0.3f ns in core reset, in_ready %b out_valid %b", $realtime, in_ready, out_valid);
      end
      high_in_reset++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_known && $isunknown(csr_ack)) begin
      if (unknown_cfg < 5) begin
        $display("reset_check: at %0.3f ns csr_ack %b", $realtime, csr_ack);
      end
      unknown_cfg++;
    end
    if (cfg_low && csr_ack !== 1'b0) begin
      if (high_in_reset < 5) begin
        $display("reset_check: at %0.3f ns in port reset, csr_ack %b", $realtime, csr_ack);
      end
      high_in_reset++;
    end
  end

  // Report a check
  task automatic report(string name, int failures, string detail);
    if (failures == 0) begin
      checks_passed++;
      $display("reset_check: %s: pass, %s", name, detail);
    end else begin
      checks_failed++;
      $display("reset_check: %s: FAIL, %s", name, detail);
    end
  endtask

  // Check a phase of the run and clear the counts
  task automatic close_phase(string name);
    report(name, unknown_core + unknown_cfg + high_in_reset,
           $sformatf("%0d core and %0d port samples unknown, %0d samples high in reset", unknown_core, unknown_cfg,
                     high_in_reset));
    unknown_core = 0;
    unknown_cfg = 0;
    high_in_reset = 0;
  endtask

  // Assert a reset pin between clock edges and check the qualified outputs at once
  task automatic assert_core_reset();
    #(0.17);
    core_rst_n = 1'b0;
    #(0.1);
    core_low = 1'b1;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      $display("reset_check: core reset asserted, in_ready %b out_valid %b", in_ready, out_valid);
      high_in_reset++;
    end
  endtask

  task automatic assert_cfg_reset();
    #(0.37);
    cfg_rst_n = 1'b0;
    #(0.1);
    cfg_low = 1'b1;
    if (csr_ack !== 1'b0) begin
      $display("reset_check: port reset asserted, csr_ack %b", csr_ack);
      high_in_reset++;
    end
  endtask

  // Release a reset pin, and expect known outputs from then on
  task automatic release_core_reset();
    #(0.23);
    core_rst_n = 1'b1;
    core_low = 1'b0;
    core_known = 1'b1;
  endtask

  task automatic release_cfg_reset();
    #(0.61);
    cfg_rst_n = 1'b1;
    cfg_low = 1'b0;
    cfg_known = 1'b1;
  endtask

  // One four-phase register access
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge cfg_clk);
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < 100) begin
      @(posedge cfg_clk);
      waited++;
    end
    read_data = csr_rdata;
    csr_req <= 1'b0;
    while (csr_ack !== 1'b0 && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    report($sformatf("%s of 0x%04h", write ? "write" : "read", address), waited >= 100,
           $sformatf("handshake done in %0d cfg_clk cycles", waited));
  endtask

  // Report how many data bits are unknown, which the specification allows
  task automatic report_data(string when);
    int out_unknown;
    int rdata_unknown;
    out_unknown = 0;
    rdata_unknown = 0;
    foreach (out_data[i]) out_unknown += $isunknown(out_data[i]);
    foreach (csr_rdata[i]) rdata_unknown += $isunknown(csr_rdata[i]);
    $display("reset_check: %s: out_data has %0d unknown bits and csr_rdata %0d, which is allowed", when,
             out_unknown, rdata_unknown);
  endtask

  initial begin
    logic [31:0] read_data;

    // Take the lane count of the build, which the ID register must show
    if (!$value$plusargs("lanes=%d", lanes) || lanes < 1) begin
      $fatal(1, "reset_check: no +lanes= given");
    end

    // Start from an unknown state and assert both resets before the first clock edge
    // The RTL takes an unknown reset pin at a clock edge for a released one, so the pins fall before any edge.
    $display("reset_check: both resets asserted from an unknown state");
    #(0.05);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(0.1);
    core_low = 1'b1;
    cfg_low = 1'b1;
    $display("reset_check: at %0.2f ns in_ready %b out_valid %b out_last %b csr_ack %b", $realtime, in_ready,
             out_valid, out_last, csr_ack);
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || csr_ack !== 1'b0) begin
      high_in_reset++;
    end

    // Hold them for 8 cycles of the slower clock, release the core first
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(posedge core_clk);
    release_core_reset();
    @(posedge cfg_clk);
    release_cfg_reset();
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    close_phase("both resets");
    report_data("after both resets");

    // Read ID, set CTRL.run and read it back
    access(1'b0, 16'h0000, 32'd0, read_data);
    report("ID value", read_data !== {24'h4E4C01, 8'(lanes)}, $sformatf("0x%08h", read_data));
    access(1'b1, 16'h0001, 32'd1, read_data);
    repeat (40) @(posedge core_clk);
    report("in_ready asleep after CTRL.run, no beat offered", in_ready !== 1'b0, $sformatf("in_ready %b", in_ready));

    // Offer one header beat and check that the loader wakes for it 2 cycles later
    @(negedge core_clk);
    in_valid = 1'b1;
    wake_cycles = 0;
    do begin
      @(negedge core_clk);
      wake_cycles++;
    end while (in_ready !== 1'b1 && wake_cycles < 20);
    woke = in_ready;
    @(negedge core_clk);
    in_valid = 1'b0;
    report("in_ready after in_valid with CTRL.run set", wake_cycles != 2 || woke !== 1'b1,
           $sformatf("in_ready %b after %0d cycles", woke, wake_cycles));
    repeat (40) @(posedge cfg_clk);
    close_phase("register accesses");

    // Reset the core alone
    $display("reset_check: core reset alone");
    assert_core_reset();
    repeat (RESET_CYCLES) @(posedge core_clk);
    release_core_reset();
    repeat (40) @(posedge cfg_clk);
    close_phase("core reset alone");

    // Reset the register port alone
    $display("reset_check: port reset alone");
    assert_cfg_reset();
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    release_cfg_reset();
    repeat (40) @(posedge cfg_clk);
    close_phase("port reset alone");
    report_data("at the end");

    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL");
    end
    $finish;
  end

endmodule
