// Register port master

module nlf_tb_csr_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        csr_req,
  output logic        csr_we,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  import nlf_tb_pkg::*;

  int timeout_cycles = 400;
  bit checks_on = 0;
  int accesses = 0;

  logic        request_we = 0;
  logic [15:0] request_addr = 0;
  logic [31:0] last_read_data = 0;
  bit          last_read_valid = 0;
  bit          aborted = 0;

  logic        ack_before = 0;
  logic        req_before = 0;
  logic [31:0] rdata_before = 0;
  bit          reset_seen = 0;

  initial begin
    csr_req = 0;
    csr_we = 0;
    csr_addr = 0;
    csr_wdata = 0;
  end

  // Drop the request as soon as the port is reset, as the master shares
  // that reset, so that a pending access is abandoned.
  always @(negedge cfg_rst_n) begin
    csr_req = 0;
    aborted = 1;
    last_read_valid = 0;
  end

  // Check the four-phase protocol on the falling edge, where the block's
  // outputs are settled. A transition is judged against the request seen
  // one edge earlier, since the bench may move csr_req at this edge.
  always @(negedge cfg_clk) begin
    if (checks_on) begin
      if ($isunknown(csr_ack))
        report_error($sformatf("csr_ack is unknown at %0.3f ns", $realtime / 1ns));
      if (!cfg_rst_n && reset_seen && csr_ack !== 1'b0)
        report_error($sformatf("csr_ack high while the register port is in reset at %0.3f ns", $realtime / 1ns));
      if (cfg_rst_n && !reset_seen) begin
        if (csr_ack === 1'b1 && ack_before === 1'b0 && req_before !== 1'b1)
          report_error($sformatf("csr_ack rose without a request at %0.3f ns", $realtime / 1ns));
        if (csr_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1)
          report_error($sformatf("csr_ack fell while csr_req was high at %0.3f ns", $realtime / 1ns));
        if (csr_ack === 1'b1 && ack_before === 1'b1 && !request_we && csr_rdata !== rdata_before)
          report_error($sformatf("csr_rdata changed while csr_ack was high at %0.3f ns (0x%08h to 0x%08h)",
                                 $realtime / 1ns, rdata_before, csr_rdata));
        if ((csr_ack === 1'b0 && ack_before === 1'b0 || request_we) && last_read_valid &&
            csr_rdata !== last_read_data)
          report_error($sformatf("csr_rdata 0x%08h at %0.3f ns, the last read returned 0x%08h",
                                 csr_rdata, $realtime / 1ns, last_read_data));
      end
    end
    reset_seen = !cfg_rst_n;
    ack_before = csr_ack;
    req_before = csr_req;
    rdata_before = csr_rdata;
  end

  // Raise a request at the next falling edge. The master works on the
  // falling edge so that its outputs never move at an edge that the block
  // samples.
  task automatic raise(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
    @(negedge cfg_clk);
    aborted = 0;
    request_we = we;
    request_addr = addr;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;
  endtask

  // wait for the acknowledge, return the read data
  task automatic wait_ack(output logic [31:0] rdata, output bit ok);
    int waited;
    waited = 0;
    ok = 0;
    rdata = 0;
    while (waited < timeout_cycles && !aborted) begin
      @(negedge cfg_clk);
      if (aborted)
        break;
      if (csr_ack === 1'b1) begin
        rdata = csr_rdata;
        ok = 1;
        if (!request_we) begin
          last_read_data = rdata;
          last_read_valid = 1;
        end
        break;
      end
      waited++;
    end
    if (!ok && !aborted)
      report_error($sformatf("no csr_ack within %0d cfg_clk cycles for %s of 0x%04h",
                             timeout_cycles, request_we ? string'("write") : string'("read"), request_addr));
  endtask

  // lower the request where it was seen acknowledged
  task automatic lower();
    csr_req = 0;
  endtask

  // wait for the acknowledge to fall
  task automatic wait_release(output bit ok);
    int waited;
    waited = 0;
    ok = 0;
    while (waited < timeout_cycles && !aborted) begin
      @(negedge cfg_clk);
      if (csr_ack === 1'b0) begin
        ok = 1;
        break;
      end
      waited++;
    end
    if (!ok && !aborted)
      report_error($sformatf("csr_ack still high %0d cfg_clk cycles after csr_req fell (0x%04h)",
                             timeout_cycles, request_addr));
  endtask

  // one complete access
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    bit ok;
    raise(we, addr, wdata);
    wait_ack(rdata, ok);
    if (ok) begin
      lower();
      wait_release(ok);
    end
    accesses++;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1, addr, wdata, unused);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    access(0, addr, 32'd0, rdata);
  endtask

endmodule
