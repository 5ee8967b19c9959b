// Register-port reset that cuts an open request, driven cycle by cycle
//
// A request for THRESH0 is raised at a falling edge of cfg_clk and sampled at the next rising edge. Before the
// rising edge after that, cfg_rst_n falls, and the master, which the same reset clears, lowers csr_req and drives
// csr_we = 1, csr_addr = THRESH1 and csr_wdata = v ^ 0xA5 at the same moment. The reset lasts 3 to 5 cfg_clk
// cycles, with the free pins driven at random after its first rising edge, and THRESH1 is read 20 core_clk
// cycles after it ends. It must still hold v: the block may perform the cut access as raised, or not at all,
// and no other. THRESH0 must hold its old value or, for a cut write, the value written. Each trial moves the
// reset's fall to another point of the cfg_clk period after the sampling edge.

module csr_reset_cut_tb;

  import nlf_pkg::*;

  localparam realtime CORE_HALF = 0.3545ns;
  localparam realtime CFG_PERIOD = 5ns;
  localparam int FALL_POINTS = 10;
  localparam int TIMEOUT_CYCLES = 200;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;

  logic         csr_req = 0;
  logic         csr_we = 0;
  logic [15:0]  csr_addr = 0;
  logic [31:0]  csr_wdata = 0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         in_ready;
  logic         out_valid;
  logic [159:0] out_data;
  logic         out_last;
  logic [15:0]  scan_out;

  int trials = 0;
  int failures = 0;

  nlf dut (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (160'd0),
    .in_last   (1'b0),
    .out_valid (out_valid),
    .out_ready (1'b1),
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

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  task automatic fail(input string text);
    failures++;
    $display("csr_reset_cut: FAIL %s", text);
  endtask

  // One four-phase access, moving the pins at falling edges only
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address 0x%04h in %0d cycles", addr, TIMEOUT_CYCLES));
      $finish;
    end
    rdata = csr_rdata;
    csr_req = 0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < TIMEOUT_CYCLES);
    if (csr_ack !== 1'b0) begin
      fail($sformatf("acknowledge for address 0x%04h stays high", addr));
      $finish;
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1, addr, wdata, unused);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    access(0, addr, 32'd0, rdata);
  endtask

  // One trial: THRESH0 = t0 and THRESH1 = v, then the access to THRESH0 cut by a reset that falls at the given
  // point after the sampling edge, and the reads
  task automatic trial(input bit cut_we, input int point, input int reset_cycles, input logic [7:0] v,
                       input logic [7:0] t0, input logic [7:0] w0);
    logic [31:0] value;
    realtime fall_delay;
    trials++;
    write(ADDR_THRESH0, {24'd0, t0});
    write(ADDR_THRESH1, {24'd0, v});

    // raise the cut access at a falling edge, then let the next rising edge sample it
    @(negedge cfg_clk);
    csr_we = cut_we;
    csr_addr = ADDR_THRESH0;
    csr_wdata = {24'd0, w0};
    csr_req = 1;
    @(posedge cfg_clk);

    // the reset falls within the next period, and the master lets go of every pin at that moment
    fall_delay = CFG_PERIOD * (real'(point) + 0.5) / real'(FALL_POINTS);
    #(fall_delay);
    cfg_rst_n = 0;
    csr_req = 0;
    csr_we = 1;
    csr_addr = ADDR_THRESH1;
    csr_wdata = {24'd0, v ^ 8'hA5};

    // the pins stay so up to the first rising edge in the reset, then move at random, aimed at the thresholds
    @(posedge cfg_clk);
    repeat (reset_cycles - 1) begin
      @(negedge cfg_clk);
      csr_we = $urandom_range(1, 0);
      csr_addr = $urandom_range(1, 0) ? ADDR_THRESH1 : ADDR_THRESH0;
      csr_wdata = $urandom;
    end
    cfg_rst_n = 1;
    repeat (20) @(posedge core_clk);

    read(ADDR_THRESH1, value);
    if (value !== {24'd0, v})
      fail($sformatf("%s cut at %0.3f ns after the sampling edge, reset %0d cycles: THRESH1 0x%08h, wrote 0x%02h",
                     cut_we ? "write" : "read", fall_delay / 1ns, reset_cycles, value, v));
    read(ADDR_THRESH0, value);
    if (value !== {24'd0, t0} && !(cut_we && value === {24'd0, w0}))
      fail($sformatf("%s cut at %0.3f ns after the sampling edge, reset %0d cycles: THRESH0 0x%08h, held 0x%02h%s",
                     cut_we ? "write" : "read", fall_delay / 1ns, reset_cycles, value, t0,
                     cut_we ? $sformatf(", cut write 0x%02h", w0) : ""));
  endtask

  initial begin
    logic [7:0] v;
    logic [7:0] t0;
    logic [7:0] w0;
    logic [31:0] value;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("csr_reset_cut: P = %0d, seed %0d, %0d fall points in a cfg_clk period of %0.1f ns",
             dut.P, seed, FALL_POINTS, CFG_PERIOD / 1ns);

    // both domains out of reset, CTRL.run clear
    repeat (4) @(posedge cfg_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    repeat (40) @(posedge core_clk);
    read(ADDR_CTRL, value);
    if (value[0] !== 1'b0) fail($sformatf("CTRL.run is set after reset (0x%08h)", value));

    for (int cut_we = 0; cut_we < 2; cut_we++) begin
      for (int reset_cycles = 3; reset_cycles <= 5; reset_cycles++) begin
        for (int point = 0; point < FALL_POINTS; point++) begin
          v = (trials == 0) ? 8'h11 : 8'($urandom);
          t0 = 8'($urandom);
          w0 = t0 ^ 8'($urandom_range(255, 1));
          trial(cut_we, point, reset_cycles, v, t0, w0);
        end
      end
    end

    $display("csr_reset_cut: %0d trials, %0d failed", trials, failures);
    if (failures == 0) $display("CSR RESET CUT PASS");
    else $display("CSR RESET CUT FAIL");
    $finish;
  end

endmodule
