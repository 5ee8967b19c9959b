// Register port, cfg_clk side

module nlf_csr_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        released,

  // port
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // to and from the core_clk side
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic req_port;
  logic load;
  logic ack_sync;
  logic ack_held;
  logic ack_rise;
  logic [31:0] rdata_held;

  // register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      req_port <= 1'b0;
    end else begin
      req_port <= csr_req;
    end
  end

  // Address, write enable and data load only at the edge that first samples a request,
  // while the protocol still holds the pins. A register-port reset frees the pins before
  // it reaches the request, so an access passed at that edge carries the request's own
  // address and data. Plain port registers without reset; the enable is a multiplexer,
  // because csr_req reaches it in the same cycle.
  assign load = csr_req & ~req_port;

  always_ff @(posedge clk) begin
    if (load) begin
      core_we <= csr_we;
      core_addr <= csr_addr;
      core_wdata <= csr_wdata;
    end
  end

  // bring the acknowledge back
  nlf_sync u_ack_sync (
    .clk(clk),
    .d(core_ack),
    .q(ack_sync)
  );

  // Pass a new request on only once the previous acknowledge is seen low. After a
  // reset of this side alone the core may still be lowering an old acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_req <= 1'b0;
    end else begin
      core_req <= req_port & (core_req | ~ack_sync);
    end
  end

  // raise the acknowledge only for an open request
  assign ack_rise = ack_sync & core_req & ~ack_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_held <= 1'b0;
    end else begin
      ack_held <= ack_sync & (ack_held | core_req);
    end
  end

  // capture read data with the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_held <= '0;
    end else if (ack_rise & ~core_we) begin
      rdata_held <= core_rdata;
    end
  end

  // qualify with the reset synchronizer
  assign csr_ack = ack_held & released;
  assign csr_rdata = rdata_held;

endmodule
