// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CODE_BITS = 16;
  localparam int WALK_BITS = 64;
  localparam int PATTERN_BITS = 2 * CODE_BITS + 2 * WALK_BITS;
  localparam real HALF_PERIOD_NS = 5.0;

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          in_ready;
  logic          out_valid;
  logic [159:0]  out_data;
  logic          out_last;
  logic          csr_ack;
  logic [31:0]   csr_rdata;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic          shifting = 1'b0;
  real           cfg_lag_ns = 0.0;
  int            length [CHAINS];
  logic          pattern [CHAINS][PATTERN_BITS];
  int            checks_passed = 0;
  int            checks_failed = 0;

  nlf dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(160'd0),
    .in_last(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_last(out_last),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(16'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bit k of the pattern for one chain: its own code, a walking one, a walking zero and the code inverted.
  // The ones of the walk have growing gaps, so that a chain one stage longer or shorter can't match.
  function automatic logic pattern_bit(int chain, int k);
    logic [CODE_BITS-1:0] code;
    int step;
    int position;
    code = {4'b1100, 4'(chain), ~4'(chain), 4'b0101};
    if (k < CODE_BITS) begin
      return code[CODE_BITS-1-k];
    end
    step = k - CODE_BITS;
    if (step < 2 * WALK_BITS) begin
      position = step % WALK_BITS;
      for (int gap = 1, one = 0; one <= position; one += gap, gap++) begin
        if (one == position) begin
          return step < WALK_BITS;
        end
      end
      return step >= WALK_BITS;
    end
    return ~code[CODE_BITS-1-(k - CODE_BITS - 2 * WALK_BITS)];
  endfunction

  // Expected QN of the flop at a position before rising edge m, with one inversion for each stage up to it
  // Before its first pattern bit and after the last one a flop holds an unknown value.
  function automatic logic expected_qn(int chain, int position, int m);
    int k;
    k = m - 1 - position;
    if (k < 0 || k >= PATTERN_BITS) begin
      return 1'bx;
    end
    return pattern[chain][k] ^ ((position + 1) % 2);
  endfunction

  // Expected scan_out, the QN of the last flop
  function automatic logic expected_bit(int chain, int m);
    return expected_qn(chain, length[chain] - 1, m);
  endfunction

  // Report a check
  task automatic report(string name, int failures, string detail);
    if (failures == 0) begin
      checks_passed++;
      $display("scan_shift: %s: pass, %s", name, detail);
    end else begin
      checks_failed++;
      $display("scan_shift: %s: FAIL, %s", name, detail);
    end
  endtask

  // Clocks, both 10 ns, cfg_clk optionally later than core_clk
  always #(HALF_PERIOD_NS) core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("cfg_lag_ns=%f", cfg_lag_ns));
    #(cfg_lag_ns);
    forever #(HALF_PERIOD_NS) cfg_clk = ~cfg_clk;
  end

  // Every chained flop, by chain and position from scan_in
  logic [scan_probe_pkg::COUNT-1:0] flop_qn;

  scan_probes probes (
    .qn(flop_qn)
  );

  // Lockup latch checks, one for each latch of the netlist
  scan_lockup_checks lockups (
    .core_clk(core_clk),
    .shifting(shifting)
  );

  // Shift and compare
  initial begin
    int longest;
    int cycles;
    int mismatches [CHAINS];
    int first_bad [CHAINS];
    int flop_mismatches [CHAINS];
    int first_bad_position [CHAINS];

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d", c);
      end
      longest = (length[c] > longest) ? length[c] : longest;
      mismatches[c] = 0;
      first_bad[c] = -1;
      flop_mismatches[c] = 0;
      first_bad_position[c] = -1;
      for (int k = 0; k < PATTERN_BITS; k++) begin
        pattern[c][k] = pattern_bit(c, k);
      end
    end
    cycles = longest + PATTERN_BITS + 4;
    $display("scan_shift: %0d cycles of 10 ns, cfg_clk %0.2f ns after core_clk", cycles, cfg_lag_ns);

    scan_in = 'x;
    repeat (2) @(negedge core_clk);
    shifting = 1'b1;

    // Drive bit m before rising edge m, sample the outputs just before it
    for (int m = 0; m < cycles; m++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (m < PATTERN_BITS) ? pattern[c][m] : 1'bx;
      end
      #(HALF_PERIOD_NS - 0.1);
      for (int c = 0; c < CHAINS; c++) begin
        if (scan_out[c] !== expected_bit(c, m)) begin
          mismatches[c]++;
          if (first_bad[c] < 0) begin
            first_bad[c] = m;
          end
        end
      end
      for (int i = 0; i < scan_probe_pkg::COUNT; i++) begin
        if (flop_qn[i] !== expected_qn(scan_probe_pkg::CHAIN[i], scan_probe_pkg::POSITION[i], m)) begin
          if (flop_mismatches[scan_probe_pkg::CHAIN[i]] == 0) begin
            first_bad_position[scan_probe_pkg::CHAIN[i]] = scan_probe_pkg::POSITION[i];
          end
          flop_mismatches[scan_probe_pkg::CHAIN[i]]++;
        end
      end
      if (m % 500 == 0) begin
        $display("scan_shift: cycle %0d of %0d", m, cycles);
      end
      @(negedge core_clk);
    end
    shifting = 1'b0;

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      string detail;
      detail = $sformatf("%0d stages, %s", length[c], length[c][0] ? "inverting" : "not inverting");
      if (mismatches[c] != 0) begin
        detail = {detail, $sformatf(", scan_out wrong in %0d cycles from cycle %0d", mismatches[c], first_bad[c])};
      end
      if (flop_mismatches[c] != 0) begin
        detail = {detail, $sformatf(", %0d flop samples wrong, first at position %0d", flop_mismatches[c],
                                    first_bad_position[c])};
      end
      report($sformatf("chain %0d", c), mismatches[c] + flop_mismatches[c], detail);
    end
    lockups.finish();

    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule


// Lockup latch check
// The latch is transparent while its clock is low: it must hold through the high phase, follow D by the end of
// the low phase, be clocked by core_clk and pass data at all.

module scan_lockup_check (
  input logic core_clk,
  input logic shifting,
  input logic clk,
  input logic d,
  input logic q
);

  int held_changes = 0;
  int late_mismatches = 0;
  int clock_mismatches = 0;
  int passes = 0;
  logic previous_q;

  // Watch Q while the latch is closed
  always @(q) begin
    if (shifting && clk === 1'b1) begin
      held_changes++;
    end
  end

  // Compare Q with D at the end of each low phase, and the latch clock with core_clk mid-phase
  always @(posedge core_clk) begin
    if (shifting) begin
      if (q !== d && d !== 1'bx) begin
        late_mismatches++;
      end
      if (q !== previous_q && q !== 1'bx) begin
        passes++;
      end
      previous_q = q;
    end
  end

  always @(core_clk) begin
    #(2.5);
    if (shifting && clk !== core_clk) begin
      clock_mismatches++;
    end
  end

  function automatic int failures();
    return held_changes + late_mismatches + clock_mismatches + (passes == 0);
  endfunction

  function automatic string detail();
    return $sformatf("%0d changes while closed, %0d ends of low phase with Q != D, %0d half-cycles off core_clk, %0d values passed",
                     held_changes, late_mismatches, clock_mismatches, passes);
  endfunction

endmodule
