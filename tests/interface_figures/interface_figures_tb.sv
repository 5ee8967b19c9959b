// Interface figures: loader rate and sleep, STATUS timing, enable-0 time and register-port resets

module interface_figures_tb;

  import nlf_pkg::*;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;

  logic         in_valid = 0;
  logic [159:0] in_data = '0;
  logic         in_last = 0;
  logic         in_ready;
  logic         out_valid;
  logic         out_ready = 1;
  logic [159:0] out_data;
  logic         out_last;
  logic         csr_req = 0;
  logic         csr_we = 0;
  logic [15:0]  csr_addr = 0;
  logic [31:0]  csr_wdata = 0;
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

  always #0.3545ns core_clk = ~core_clk;
  always #2.5ns cfg_clk = ~cfg_clk;

  longint trace_from = -1;
  longint trace_to = -2;

  // monitors, all in one process so that cyc is the edge number
  longint cyc = 0;
  longint in_taken = 0;
  longint out_taken = 0;
  longint out_blocks = 0;
  longint last_out_edge = -1;
  longint first_out_edge = -1;
  longint last_in_edge = -1;
  longint tile_done_edge = -1;
  bit prev_ready = 0;
  bit prev_idle = 1;
  bit prev_framing = 0;
  bit prev_column = 0;
  bit prev_asleep = 0;
  bit watch_idle = 0;
  bit watch_ready = 0;
  longint idle_low_start = -1;
  bit out_header = 1;

  always @(posedge core_clk) begin
    cyc++;
    if (in_valid && in_ready) begin
      in_taken++;
      last_in_edge = cyc;
    end
    if (out_valid && out_ready) begin
      out_taken++;
      if (out_header) begin
        first_out_edge = cyc;
        $display("figures: out header edge %0d data 0x%07h", cyc, out_data[24:0]);
      end
      out_header = out_last;
      if (out_last) begin
        out_blocks++;
        last_out_edge = cyc;
        $display("figures: out last edge %0d block %0d", cyc, out_blocks);
      end
    end
    if (|dut.tile_done) begin
      tile_done_edge = cyc;
      $display("figures: tile_done edge %0d", cyc);
    end
    // a register value seen at edge n was loaded at edge n - 1
    if (dut.u_regs.framing_error && !prev_framing) $display("figures: framing_error set at edge %0d", cyc - 1);
    if (dut.u_regs.column_error && !prev_column) $display("figures: column_error set at edge %0d", cyc - 1);
    prev_framing = dut.u_regs.framing_error;
    prev_column = dut.u_regs.column_error;
    if (dut.loader_asleep != prev_asleep) $display("figures: loader_asleep %0d from edge %0d", dut.loader_asleep, cyc - 1);
    prev_asleep = dut.loader_asleep;
    if (watch_ready && (in_ready != prev_ready)) $display("figures: in_ready %0d in cycle after edge %0d", in_ready, cyc - 1);
    prev_ready = in_ready;
    if (watch_idle && (dut.u_regs.idle != prev_idle)) begin
      if (!dut.u_regs.idle) idle_low_start = cyc - 1;
      else $display("figures: idle low for %0d cycles, after edge %0d to edge %0d", cyc - 1 - idle_low_start, idle_low_start, cyc - 1);
      $display("figures: idle %0d in cycle after edge %0d", dut.u_regs.idle, cyc - 1);
    end
    prev_idle = dut.u_regs.idle;
    if (cyc >= trace_from && cyc <= trace_to)
      $display("TRACE cycle before edge %0d: in_valid %0d in_ready %0d in_last %0d idle %0d loader_busy %0d asleep %0d valid_seen %0d run %0d status_busy %0d in_flight %0d out_valid %0d out_last %0d",
               cyc, in_valid, in_ready, in_last, dut.u_regs.idle, dut.loader_busy, dut.loader_asleep, dut.valid_seen, dut.run, dut.u_regs.busy, dut.u_regs.in_flight, out_valid, out_last);
  end
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  // register access, four-phase, pins moved at falling edges of cfg_clk
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge cfg_clk);
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;
    do @(negedge cfg_clk); while (csr_ack !== 1'b1);
    rdata = csr_rdata;
    csr_req = 0;
    do @(negedge cfg_clk); while (csr_ack !== 1'b0);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1, addr, wdata, unused);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    access(0, addr, 32'd0, rdata);
  endtask

  // one block: header, pixel beats up to beats in all, in_last on beat last_at (0 for none), then extra beats
  // with in_last on the final one; gap idle cycles after every beat past beat gap_from
  task automatic send(input string name, input int col, input int row, input bit en, input int beats,
                      input int last_at, input int extra, input int gap, input int gap_from);
    longint rise_edge;
    longint first_edge;
    longint edge_of [$];
    int total;
    logic [159:0] data;
    bit last;
    total = beats + extra;
    rise_edge = -1;
    @(negedge core_clk);
    for (int i = 1; i <= total; i++) begin
      if (i == 1) data = {135'd0, en, 8'd0, 8'(row), 8'(col)};
      else data = {16{10'(i)}};
      last = (i == last_at) || (extra > 0 && i == total);
      if (!in_valid) rise_edge = cyc + 1;
      in_valid = 1;
      in_data = data;
      in_last = last;
      do @(posedge core_clk); while (!in_ready);
      @(negedge core_clk);
      edge_of.push_back(cyc);
      if (gap > 0 && i >= gap_from && i < total) begin
        in_valid = 0;
        repeat (gap) @(negedge core_clk);
      end
    end
    in_valid = 0;
    in_last = 0;
    first_edge = edge_of[0];
    $display("figures: block %s col %0d row %0d en %0d: in_valid rise edge %0d, header edge %0d, beat 257 edge %0d, last edge %0d, tile_full %b",
             name, col, row, en, rise_edge, first_edge, edge_of.size() >= 257 ? edge_of[256] : -1, edge_of[$], dut.tile_full);
    $display("figures: block %s first beat taken %0d after in_valid rises; header to last beat %0d cycles inclusive; rise to last %0d",
             name, first_edge - rise_edge, edge_of[$] - first_edge + 1, edge_of[$] - rise_edge + 1);
  endtask

  task automatic wait_out(input longint blocks);
    while (out_blocks < blocks) @(posedge core_clk);
    repeat (50) @(posedge core_clk);
  endtask

  task automatic reset_all();
    core_rst_n = 0;
    cfg_rst_n = 0;
    repeat (6) @(posedge cfg_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    repeat (10) @(posedge cfg_clk);
  endtask

  string which;
  logic [31:0] value;
  longint mark;
  longint hold;
  int reps;

  initial begin
    if (!$value$plusargs("case=%s", which)) which = "rates";
    $display("figures: case %s P %0d", which, dut.P);
    reset_all();

    // loader rates, from idle and with the other tile buffer full
    if (which == "rates") begin
      write(ADDR_CTRL, 1);
      repeat (100) @(posedge core_clk);
      watch_ready = 1;
      send("A", 0, 0, 0, 257, 257, 0, 0, 0);
      mark = last_in_edge;
      repeat (60) @(posedge core_clk);
      watch_ready = 0;
      wait_out(1);
      send("B", 0, 1, 0, 257, 257, 0, 0, 0);
      wait_out(2);
      send("C", 30, 0, 0, 257, 257, 0, 0, 0);
      wait_out(3);
      send("D", 1, 1, 0, 257, 257, 0, 0, 0);
      wait_out(4);
      send("E", 31, 7, 0, 257, 257, 0, 0, 0);
      wait_out(5);
      send("F", 5, 0, 0, 257, 257, 0, 0, 0);
      wait_out(6);
      // pairs: the second block loads while the first holds the other buffer
      send("G1", 0, 2, 0, 257, 257, 0, 0, 0);
      send("G2", 0, 3, 0, 257, 257, 0, 0, 0);
      wait_out(8);
      send("H1", 2, 0, 0, 257, 257, 0, 0, 0);
      send("H2", 3, 0, 0, 257, 257, 0, 0, 0);
      wait_out(10);
      send("I1", 2, 1, 0, 257, 257, 0, 0, 0);
      send("I2", 30, 0, 0, 257, 257, 0, 0, 0);
      wait_out(12);
      send("J1", 3, 1, 0, 257, 257, 0, 0, 0);
      send("J2", 40, 9, 0, 257, 257, 0, 0, 0);
      wait_out(14);
      send("K1", 4, 0, 1, 257, 257, 0, 0, 0);
      send("K2", 4, 1, 0, 257, 257, 0, 0, 0);
      $display("figures: done");
      $finish;
    end

    // loader sleep after full, short and long blocks
    if (which == "sleep") begin
      write(ADDR_CTRL, 1);
      repeat (100) @(posedge core_clk);
      watch_ready = 1;
      send("full", 0, 0, 0, 257, 257, 0, 0, 0);
      repeat (80) @(posedge core_clk);
      wait_out(1);
      send("short1", 1, 0, 0, 1, 1, 0, 0, 0);
      repeat (400) @(posedge core_clk);
      wait_out(2);
      send("short129", 2, 0, 0, 129, 129, 0, 0, 0);
      repeat (400) @(posedge core_clk);
      wait_out(3);
      send("short256", 3, 0, 0, 256, 256, 0, 0, 0);
      repeat (400) @(posedge core_clk);
      wait_out(4);
      send("short2", 4, 0, 0, 2, 2, 0, 0, 0);
      repeat (400) @(posedge core_clk);
      wait_out(5);
      send("short200r1", 4, 1, 0, 200, 200, 0, 0, 0);
      repeat (400) @(posedge core_clk);
      wait_out(6);
      send("long", 5, 0, 0, 257, 0, 3, 0, 0);
      repeat (400) @(posedge core_clk);
      wait_out(7);
      send("fullcol30", 30, 0, 0, 257, 257, 0, 0, 0);
      repeat (80) @(posedge core_clk);
      wait_out(8);
      send("fullabove", 0, 1, 0, 257, 257, 0, 0, 0);
      repeat (80) @(posedge core_clk);
      wait_out(9);
      send("shorthdr_above", 0, 2, 0, 1, 1, 0, 0, 0);
      repeat (400) @(posedge core_clk);
      wait_out(10);
      send("short2_above", 0, 3, 0, 2, 2, 0, 0, 0);
      repeat (400) @(posedge core_clk);
      wait_out(11);
      send("long_slow", 6, 0, 0, 257, 0, 2, 100, 257);
      repeat (400) @(posedge core_clk);
      wait_out(12);
      send("short1_col30", 33, 0, 0, 1, 1, 0, 0, 0);
      repeat (400) @(posedge core_clk);
      $display("figures: done");
      $finish;
    end

    // framing and column errors, and idle while dropping beats
    if (which == "status") begin
      write(ADDR_CTRL, 1);
      repeat (100) @(posedge core_clk);
      send("shorthdr", 0, 0, 0, 1, 1, 0, 0, 0);
      wait_out(1);
      write(ADDR_STATUS, 32'h700);
      send("short100", 1, 0, 0, 100, 100, 0, 0, 0);
      wait_out(2);
      write(ADDR_STATUS, 32'h700);
      send("long", 2, 0, 0, 257, 0, 2, 0, 0);
      wait_out(3);
      write(ADDR_STATUS, 32'h700);
      send("col30", 30, 0, 0, 257, 257, 0, 0, 0);
      wait_out(4);
      write(ADDR_STATUS, 32'h700);
      // a column-30 header behind a short block that is still being padded
      send("shortq", 3, 0, 0, 2, 2, 0, 0, 0);
      send("col31q", 31, 0, 0, 257, 257, 0, 0, 0);
      wait_out(6);
      write(ADDR_STATUS, 32'h700);
      // a long block whose beat 257 comes late
      send("longlate", 4, 0, 0, 257, 0, 1, 3000, 257);
      wait_out(7);
      write(ADDR_STATUS, 32'h700);

      // idle while the loader drops beats with run clear
      watch_idle = 1;
      send("idle_long", 5, 0, 0, 257, 0, 0, 0, 0);
      $display("figures: run cleared from edge %0d", cyc);
      write(ADDR_CTRL, 0);
      $display("figures: run clear written by edge %0d", cyc);
      wait_out(8);
      $display("figures: dropping beats 40 cycles apart");
      send("drops40", 0, 0, 0, 4, 0, 0, 40, 1);
      repeat (60) @(posedge core_clk);
      $display("figures: dropping beats 8 cycles apart");
      send("drops8", 0, 0, 0, 4, 0, 0, 8, 1);
      repeat (60) @(posedge core_clk);
      $display("figures: dropping beats back to back");
      send("drops0", 0, 0, 0, 3, 0, 1, 0, 0);
      repeat (60) @(posedge core_clk);
      read(ADDR_STATUS, value);
      $display("figures: STATUS 0x%08h", value);
      $display("figures: done");
      $finish;
    end

    // enable-0 blocks: one from idle, then a stream
    if (which == "copy") begin
      write(ADDR_CTRL, 1);
      repeat (100) @(posedge core_clk);
      send("single", 0, 0, 0, 257, 257, 0, 0, 0);
      mark = last_in_edge;
      hold = tile_done_edge;
      wait_out(1);
      $display("figures: copy single: last input beat %0d, tile done %0d, last output beat %0d, input to output %0d, tile to output %0d",
               mark, hold, last_out_edge, last_out_edge - mark, last_out_edge - hold);
      fork
        begin
          for (int c = 1; c <= 8; c++) send($sformatf("s%0d", c), c, 0, 0, 257, 257, 0, 0, 0);
        end
        begin
          longint prev;
          wait_out(2);
          prev = last_out_edge;
          for (int b = 3; b <= 9; b++) begin
            while (out_blocks < b) @(posedge core_clk);
            $display("figures: copy stream block %0d: %0d cycles after the previous", b, last_out_edge - prev);
            prev = last_out_edge;
          end
        end
      join
      $display("figures: done");
      $finish;
    end

    // register port and weight window
    if (which == "regs") begin
      // WEIGHT_ADDR after 511
      write(ADDR_WEIGHT_ADDR, 511);
      write(ADDR_WEIGHT_LO, 32'h1111_1111);
      write(ADDR_WEIGHT_HI, 32'h2222_2222);
      read(ADDR_WEIGHT_ADDR, value);
      $display("figures: WEIGHT_ADDR after a WEIGHT_HI write at 511: %0d", value);
      write(ADDR_WEIGHT_ADDR, 511);
      read(ADDR_WEIGHT_LO, value);
      $display("figures: word 511 low 0x%08h", value);
      read(ADDR_WEIGHT_HI, value);
      $display("figures: word 511 high 0x%08h", value);

      // staged half across two WEIGHT_HI writes, a refused WEIGHT_LO write and a core reset
      write(ADDR_WEIGHT_ADDR, 5);
      write(ADDR_WEIGHT_LO, 32'hAAAA_0001);
      write(ADDR_WEIGHT_HI, 32'hBBBB_0001);
      write(ADDR_WEIGHT_HI, 32'hBBBB_0002);
      write(ADDR_CTRL, 1);
      write(ADDR_WEIGHT_LO, 32'hDEAD_0000);
      write(ADDR_CTRL, 0);
      repeat (20) @(posedge cfg_clk);
      write(ADDR_WEIGHT_HI, 32'hBBBB_0003);
      read(ADDR_STATUS, value);
      $display("figures: STATUS after the refused write 0x%08h", value);
      write(ADDR_STATUS, 32'h400);
      for (int w = 5; w <= 7; w++) begin
        write(ADDR_WEIGHT_ADDR, w);
        read(ADDR_WEIGHT_LO, value);
        $display("figures: word %0d low 0x%08h", w, value);
      end
      @(negedge core_clk);
      core_rst_n = 0;
      repeat (6) @(negedge core_clk);
      core_rst_n = 1;
      repeat (10) @(posedge cfg_clk);
      write(ADDR_WEIGHT_ADDR, 8);
      write(ADDR_WEIGHT_HI, 32'hCCCC_0004);
      for (int w = 5; w <= 8; w += 3) begin
        write(ADDR_WEIGHT_ADDR, w);
        read(ADDR_WEIGHT_LO, value);
        $display("figures: after a core reset word %0d low 0x%08h", w, value);
      end

      // csr_rdata across each reset
      read(ADDR_ID, value);
      $display("figures: read ID 0x%08h, csr_rdata 0x%08h", value, csr_rdata);
      @(negedge core_clk);
      core_rst_n = 0;
      repeat (6) @(negedge core_clk);
      core_rst_n = 1;
      repeat (10) @(posedge cfg_clk);
      $display("figures: csr_rdata after a core reset 0x%08h", csr_rdata);
      @(negedge cfg_clk);
      cfg_rst_n = 0;
      @(posedge cfg_clk);
      #1ns;
      $display("figures: csr_rdata one cfg edge into a port reset 0x%08h", csr_rdata);
      repeat (3) @(negedge cfg_clk);
      cfg_rst_n = 1;
      repeat (10) @(posedge cfg_clk);
      $display("figures: csr_rdata after a port reset 0x%08h", csr_rdata);

      // core reset during a read handshake, swept over the request
      for (int d = 0; d < 40; d += 1) begin
        int performed_before;
        int performed_total;
        longint reset_edge;
        write(ADDR_THRESH0, 32'h5A);
        @(negedge cfg_clk);
        csr_we = 0;
        csr_addr = ADDR_THRESH0;
        csr_req = 1;
        performed_before = 0;
        performed_total = 0;
        fork
          begin
            repeat (d) @(negedge core_clk);
            core_rst_n = 0;
            reset_edge = cyc;
            repeat (6) @(negedge core_clk);
            core_rst_n = 1;
          end
          begin
            repeat (d + 6) @(posedge core_clk) if (dut.u_regs.stage_select && core_rst_n) performed_before++;
          end
        join_none
        fork
          begin
            while (1) begin
              @(posedge core_clk);
              if (dut.u_regs.stage_select) performed_total++;
            end
          end
        join_none
        do @(negedge cfg_clk); while (csr_ack !== 1'b1);
        value = csr_rdata;
        csr_req = 0;
        do @(negedge cfg_clk); while (csr_ack !== 1'b0);
        while (!core_rst_n) @(posedge core_clk);
        disable fork;
        $display("figures: core reset %0d core cycles after the read request: read performed %0d times (%0d before the reset), returned 0x%08h",
                 d, performed_total, performed_before, value);
        repeat (10) @(posedge cfg_clk);
      end

      // port reset with csr_req held high, then held low, over a WEIGHT_HI write
      for (int hold_high = 1; hold_high >= 0; hold_high--) begin
        int writes;
        write(ADDR_WEIGHT_ADDR, 20);
        write(ADDR_WEIGHT_LO, 32'h3333_0000);
        writes = 0;
        fork
          forever begin
            @(posedge core_clk);
            if (dut.u_regs.wt_we && dut.u_regs.wt_ce) writes++;
          end
        join_none
        @(negedge cfg_clk);
        csr_we = 1;
        csr_addr = ADDR_WEIGHT_HI;
        csr_wdata = 32'h4444_0000;
        csr_req = 1;
        while (writes == 0) @(posedge core_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 0;
        if (!hold_high) csr_req = 0;
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1;
        if (hold_high) begin
          do @(negedge cfg_clk); while (csr_ack !== 1'b1);
          csr_req = 0;
          do @(negedge cfg_clk); while (csr_ack !== 1'b0);
        end
        repeat (40) @(posedge cfg_clk);
        disable fork;
        read(ADDR_WEIGHT_ADDR, value);
        $display("figures: port reset with csr_req held %s: %0d weight writes, WEIGHT_ADDR %0d", hold_high ? "high" : "low", writes, value);
      end
      $display("figures: done");
      $finish;
    end

    $display("figures: unknown case");
    $finish;
  end

  initial begin
    #2ms;
    $display("figures: timeout");
    $finish;
  end

endmodule
