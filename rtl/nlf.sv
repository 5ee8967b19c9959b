// NLF top level

// Take the lane count from the build, five by default
`ifndef NLF_LANES
`define NLF_LANES 5
`endif

module nlf #(
  parameter int P = `NLF_LANES
) (
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  // input stream
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [159:0]  in_data,
  input  logic          in_last,

  // output stream
  output logic          out_valid,
  input  logic          out_ready,
  output logic [159:0]  out_data,
  output logic          out_last,

  // register port
  input  logic          csr_req,
  input  logic          csr_we,
  input  logic [15:0]   csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata,

  // scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // resets
  logic core_released;
  logic core_rst;
  logic loader_rst;
  logic cfg_released;
  logic cfg_rst;

  // unit clocks
  logic loader_clk;
  logic loader_clock_enable;
  logic packer_clk;
  logic packer_clock_enable;
  logic reg_clk;
  logic reg_clock_enable;

  // register port crossing
  logic        port_req;
  logic        port_we;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        port_ack;
  logic [31:0] port_rdata;

  // control
  logic       run;
  logic [7:0] thresh0;
  logic [7:0] thresh1;
  logic [7:0] thresh2;

  // loader
  logic        loader_in_ready;
  logic        loader_busy;
  logic        valid_seen;
  logic [3:0]  quiet_cycles;
  logic        loader_asleep;
  logic        loader_sleep;
  logic [1:0]  tile_done;
  logic [1:0]  tile_set;
  logic        tile_enable;
  logic [1:0]  tile_full;
  logic [3:0]  tile_wr_ce;
  logic [15:0] tile_wr_addr;
  logic [255:0] tile_wr_data;
  logic        hdr_push;
  logic [24:0] hdr_data;
  logic        hdr_room;
  logic        err_framing;
  logic        err_column;

  // core
  logic         core_busy;
  logic [3:0]   tile_rd_ce;
  logic [31:0]  tile_rd_addr;
  logic [511:0] tile_rd_data;
  logic [1:0]   wt_rd_ce;
  logic [7:0]   wt_rd_addr;
  logic [127:0] wt_rd_data;
  logic [767:0] l1_bias;
  logic [671:0] l1_scale;
  logic [767:0] l2_bias;
  logic [671:0] l2_scale;
  logic [95:0]  l3_bias;
  logic [83:0]  l3_scale;
  logic         px_valid;
  logic [3:0]   px_count;
  logic [10*P-1:0] px_data;
  logic [4:0]   px_credit;

  // packer
  logic packer_out_valid;
  logic packer_busy;
  logic block_sent;

  // weight store, register side
  logic        reg_wt_ce;
  logic        reg_wt_we;
  logic [8:0]  reg_wt_addr;
  logic [63:0] reg_wt_wdata;
  logic [63:0] reg_wt_rdata;

  // synchronize the resets
  // The loader has its own copy of the core reset, because the reset reaches in_ready there.
  nlf_reset_sync #(
    .COPIES(2)
  ) u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .released(core_released),
    .rst({loader_rst, core_rst})
  );

  nlf_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .released(cfg_released),
    .rst(cfg_rst)
  );

  // register port, cfg_clk side
  nlf_csr_port u_csr_port (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .released(cfg_released),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .core_req(port_req),
    .core_we(port_we),
    .core_addr(port_addr),
    .core_wdata(port_wdata),
    .core_ack(port_ack),
    .core_rdata(port_rdata)
  );

  // register file
  nlf_clock_gate u_reg_gate (
    .clk(core_clk),
    .rst(core_rst),
    .enable(reg_clock_enable),
    .test_en(scan_en),
    .gclk(reg_clk)
  );

  nlf_regs #(
    .P(P)
  ) u_regs (
    .clk(core_clk),
    .reg_clk(reg_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .req(port_req),
    .we(port_we),
    .addr(port_addr),
    .wdata(port_wdata),
    .ack(port_ack),
    .rdata(port_rdata),
    .clock_enable(reg_clock_enable),
    .hdr_push(hdr_push),
    .block_sent(block_sent),
    .err_framing(err_framing),
    .err_column(err_column),
    .loader_busy(loader_busy),
    .core_busy(core_busy),
    .run(run),
    .thresh0(thresh0),
    .thresh1(thresh1),
    .thresh2(thresh2),
    .wt_ce(reg_wt_ce),
    .wt_we(reg_wt_we),
    .wt_addr(reg_wt_addr),
    .wt_wdata(reg_wt_wdata),
    .wt_rdata(reg_wt_rdata),
    .l1_bias(l1_bias),
    .l1_scale(l1_scale),
    .l2_bias(l2_bias),
    .l2_scale(l2_scale),
    .l3_bias(l3_bias),
    .l3_scale(l3_scale)
  );

  // memories
  nlf_weight_store u_weight_store (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .reg_ce(reg_wt_ce),
    .reg_we(reg_wt_we),
    .reg_addr(reg_wt_addr),
    .reg_wdata(reg_wt_wdata),
    .reg_rdata(reg_wt_rdata),
    .wt_rd_ce(wt_rd_ce),
    .wt_rd_addr(wt_rd_addr),
    .wt_rd_data(wt_rd_data)
  );

  nlf_tile_buffer u_tile_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .tile_wr_ce(tile_wr_ce),
    .tile_wr_addr(tile_wr_addr),
    .tile_wr_data(tile_wr_data),
    .tile_rd_ce(tile_rd_ce),
    .tile_rd_addr(tile_rd_addr),
    .tile_rd_data(tile_rd_data)
  );

  // halo loader
  // Open the gate on the registered in_ready rather than on in_valid, so that no input reaches a gate
  // enable within the cycle.
  assign loader_clock_enable = loader_in_ready | loader_busy;

  // Put the loader to sleep after 16 quiet cycles
  // These registers run on the free clock. in_valid is only the D input of valid_seen, and the wake-up
  // comes from valid_seen, so that no input reaches a gate enable. The sleep lowers in_ready, which then
  // shuts the gate, and a beat offered in the sleep cycle is still taken. Only valid_seen ends the sleep,
  // because the busy cycle in which in_ready falls would otherwise wake the loader again.
  always_ff @(posedge core_clk) begin
    if (loader_rst) begin
      valid_seen <= 1'b0;
      quiet_cycles <= 4'd0;
      loader_asleep <= 1'b0;
    end else begin
      valid_seen <= in_valid;
      if (valid_seen) begin
        quiet_cycles <= 4'd0;
        loader_asleep <= 1'b0;
      end else if (loader_busy) begin
        quiet_cycles <= 4'd0;
      end else if (quiet_cycles != 4'd15) begin
        quiet_cycles <= quiet_cycles + 4'd1;
      end else begin
        loader_asleep <= 1'b1;
      end
    end
  end

  assign loader_sleep = loader_asleep & ~valid_seen;

  nlf_clock_gate u_loader_gate (
    .clk(core_clk),
    .rst(loader_rst),
    .enable(loader_clock_enable),
    .test_en(scan_en),
    .gclk(loader_clk)
  );

  nlf_loader u_loader (
    .clk(loader_clk),
    .rst(loader_rst),
    .test_en(scan_en),
    .run(run),
    .thresh0(thresh0),
    .thresh1(thresh1),
    .thresh2(thresh2),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_last(in_last),
    .in_ready(loader_in_ready),
    .sleep(loader_sleep),
    .busy(loader_busy),
    .tile_done(tile_done),
    .tile_set(tile_set),
    .tile_enable(tile_enable),
    .tile_full(tile_full),
    .tile_wr_ce(tile_wr_ce),
    .tile_wr_addr(tile_wr_addr),
    .tile_wr_data(tile_wr_data),
    .hdr_push(hdr_push),
    .hdr_data(hdr_data),
    .hdr_room(hdr_room),
    .err_framing(err_framing),
    .err_column(err_column)
  );

  // The input ready falls with the reset pin, before the loader sees its reset.
  assign in_ready = loader_in_ready & core_released;

  // compute core, on the free clock with its own gates
  nlf_core #(
    .P(P)
  ) u_core (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .busy(core_busy),
    .tile_done(tile_done),
    .tile_set(tile_set),
    .tile_enable(tile_enable),
    .tile_full(tile_full),
    .tile_rd_ce(tile_rd_ce),
    .tile_rd_addr(tile_rd_addr),
    .tile_rd_data(tile_rd_data),
    .wt_rd_ce(wt_rd_ce),
    .wt_rd_addr(wt_rd_addr),
    .wt_rd_data(wt_rd_data),
    .l1_bias(l1_bias),
    .l1_scale(l1_scale),
    .l2_bias(l2_bias),
    .l2_scale(l2_scale),
    .l3_bias(l3_bias),
    .l3_scale(l3_scale),
    .px_valid(px_valid),
    .px_count(px_count),
    .px_data(px_data),
    .px_credit(px_credit)
  );

  // output packer
  assign packer_clock_enable = packer_busy | hdr_push | px_valid;

  nlf_clock_gate u_packer_gate (
    .clk(core_clk),
    .rst(core_rst),
    .enable(packer_clock_enable),
    .test_en(scan_en),
    .gclk(packer_clk)
  );

  nlf_packer #(
    .P(P)
  ) u_packer (
    .clk(packer_clk),
    .rst(core_rst),
    .hdr_push(hdr_push),
    .hdr_data(hdr_data),
    .hdr_room(hdr_room),
    .px_valid(px_valid),
    .px_count(px_count),
    .px_data(px_data),
    .px_credit(px_credit),
    .out_valid(packer_out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .block_sent(block_sent),
    .busy(packer_busy)
  );

  assign out_valid = packer_out_valid & core_released;

  // Chains are stitched after placement, so the scan outputs are tied low here.
  assign scan_out = '0;

endmodule
