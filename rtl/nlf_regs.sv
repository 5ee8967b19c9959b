// Register file, core_clk side of the register port

module nlf_regs
  import nlf_pkg::*;
#(
  parameter int P = 8
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst,
  input  logic         test_en,

  // from the cfg_clk side
  input  logic         req,
  input  logic         we,
  input  logic [15:0]  addr,
  input  logic [31:0]  wdata,
  output logic         ack,
  output logic [31:0]  rdata,
  output logic         clock_enable,

  // status events
  input  logic         hdr_push,
  input  logic         block_sent,
  input  logic         err_framing,
  input  logic         err_column,
  input  logic         loader_busy,
  input  logic         core_busy,

  // control
  output logic         run,
  output logic [7:0]   thresh0,
  output logic [7:0]   thresh1,
  output logic [7:0]   thresh2,

  // weight store, register side
  output logic         wt_ce,
  output logic         wt_we,
  output logic [8:0]   wt_addr,
  output logic [63:0]  wt_wdata,
  input  logic [63:0]  wt_rdata,

  // requantization parameters
  output logic [767:0] l1_bias,
  output logic [671:0] l1_scale,
  output logic [767:0] l2_bias,
  output logic [671:0] l2_scale,
  output logic [95:0]  l3_bias,
  output logic [83:0]  l3_scale
);

  logic req_sync;
  logic fire;
  logic open;
  logic lost;
  logic done;

  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;

  logic stage_decode;
  logic stage_gather;
  logic stage_select;
  logic stage_wait1;
  logic stage_wait2;
  logic stage_wait3;
  logic refused_read;
  logic [31:0] read_value;
  logic [31:0] misc_value;
  logic [31:0] misc_value_q;

  logic [3:0]  in_flight;
  logic [31:0] block_count;
  logic        framing_error;
  logic        column_error;
  logic        busy_error;
  logic        busy;
  logic        idle;
  logic [8:0]  weight_addr;
  logic [31:0] weight_lo;

  logic sel_id;
  logic sel_ctrl;
  logic sel_status;
  logic sel_count;
  logic sel_thresh0;
  logic sel_thresh1;
  logic sel_thresh2;
  logic sel_weight_addr;
  logic sel_weight_lo;
  logic sel_weight_hi;
  logic sel_param;
  logic sel_config;
  logic sel_weight_word;
  logic [1:0] param_set;
  logic [2:0] param_kind;
  logic [2:0] param_channel;
  logic sel_l1_bias;
  logic sel_l1_scale;
  logic sel_l2_bias;
  logic sel_l2_scale;
  logic sel_l3_bias;
  logic sel_l3_scale;
  logic [4:0]  param_index;
  logic [31:0] param_hot;
  logic [5:0]  kind_hot;
  logic [23:0] param_value;
  logic [23:0] param_value_q;
  logic [31:0] status_value;

  logic write_done;
  logic write_ok;
  logic write_refused;
  logic weight_read;
  logic param_write;
  logic param_clk;
  logic [31:0] status_clear;

  // synchronize the request level
  nlf_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  // start an access on a new request
  assign open = stage_decode | stage_gather | stage_select | stage_wait1 | stage_wait2 | stage_wait3;
  assign fire = req_sync & ~ack & ~open;
  assign done = write_done | stage_select | stage_wait3;

  // The acknowledge is cleared by a core reset only while the request is low, so an
  // access performed before the reset is acknowledged once and never repeated.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (!req_sync) begin
        ack <= 1'b0;
      end
    end else if (!req_sync) begin
      ack <= 1'b0;
    end else if (done & ~lost) begin
      ack <= 1'b1;
    end
  end

  // gate the register file while nothing happens
  assign clock_enable = (req_sync & ~ack) | open | wt_ce | hdr_push | block_sent | err_framing | err_column;

  // capture the qualified request
  always_ff @(posedge reg_clk) begin
    if (fire) begin
      req_we <= we;
      req_addr <= addr;
      req_wdata <= wdata;
    end
  end

  // mark an access whose request fell before it ended
  always_ff @(posedge reg_clk) begin
    if (rst | fire) begin
      lost <= 1'b0;
    end else if (open & ~req_sync) begin
      lost <= 1'b1;
    end
  end

  // decode the captured address
  assign sel_id = req_addr == ADDR_ID;
  assign sel_ctrl = req_addr == ADDR_CTRL;
  assign sel_status = req_addr == ADDR_STATUS;
  assign sel_count = req_addr == ADDR_BLOCK_COUNT;
  assign sel_thresh0 = req_addr == ADDR_THRESH0;
  assign sel_thresh1 = req_addr == ADDR_THRESH1;
  assign sel_thresh2 = req_addr == ADDR_THRESH2;
  assign sel_weight_addr = req_addr == ADDR_WEIGHT_ADDR;
  assign sel_weight_lo = req_addr == ADDR_WEIGHT_LO;
  assign sel_weight_hi = req_addr == ADDR_WEIGHT_HI;
  assign param_set = req_addr[7:6];
  assign param_kind = req_addr[5:3];
  assign param_channel = req_addr[2:0];
  assign param_index = {param_set, param_channel};
  assign sel_l1_bias = param_kind == OFFSET_L1_BIAS[5:3];
  assign sel_l1_scale = param_kind == OFFSET_L1_SCALE[5:3];
  assign sel_l2_bias = param_kind == OFFSET_L2_BIAS[5:3];
  assign sel_l2_scale = param_kind == OFFSET_L2_SCALE[5:3];
  assign sel_l3_bias = req_addr[5:0] == OFFSET_L3_BIAS;
  assign sel_l3_scale = req_addr[5:0] == OFFSET_L3_SCALE;
  assign sel_param = (req_addr[15:8] == ADDR_PARAM_BASE[15:8]) & (sel_l1_bias | sel_l1_scale | sel_l2_bias | sel_l2_scale | sel_l3_bias | sel_l3_scale);
  assign sel_weight_word = sel_weight_lo | sel_weight_hi;
  assign sel_config = sel_thresh0 | sel_thresh1 | sel_thresh2 | sel_weight_addr | sel_weight_word | sel_param;

  // status
  assign busy = in_flight != 4'd0;
  assign idle = ~run & ~busy & ~loader_busy & ~core_busy;

  // classify the access
  assign write_done = stage_decode & req_we;
  assign write_ok = write_done & (~sel_config | idle);
  assign write_refused = write_done & sel_config & ~idle;
  assign weight_read = stage_decode & ~req_we & sel_weight_word & idle;
  assign param_write = write_ok & sel_param;

  // step through the access
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      stage_decode <= 1'b0;
      stage_gather <= 1'b0;
      stage_select <= 1'b0;
      stage_wait1 <= 1'b0;
      stage_wait2 <= 1'b0;
      stage_wait3 <= 1'b0;
      refused_read <= 1'b0;
    end else begin
      stage_decode <= fire;
      stage_gather <= stage_decode & ~req_we & ~weight_read;
      stage_select <= stage_gather;
      stage_wait1 <= weight_read;
      stage_wait2 <= stage_wait1;
      stage_wait3 <= stage_wait2;
      if (stage_decode) begin
        refused_read <= ~req_we & sel_weight_word & ~idle;
      end
    end
  end

  // decode the parameter index one-hot, a cycle ahead of the wide multiplexer
  always_ff @(posedge reg_clk) begin
    if (stage_decode) begin
      for (int i = 0; i < 32; i++) begin
        param_hot[i] <= param_index == 5'(i);
      end
      kind_hot <= {sel_l3_scale, sel_l3_bias, sel_l2_scale, sel_l2_bias, sel_l1_scale, sel_l1_bias};
    end
  end

  // select a parameter for reading
  always_comb begin
    param_value = '0;
    for (int i = 0; i < 32; i++) begin
      param_value = param_value | ({24{param_hot[i] & kind_hot[0]}} & l1_bias[24 * i +: 24]);
      param_value = param_value | ({24{param_hot[i] & kind_hot[1]}} & {3'b000, l1_scale[21 * i +: 21]});
      param_value = param_value | ({24{param_hot[i] & kind_hot[2]}} & l2_bias[24 * i +: 24]);
      param_value = param_value | ({24{param_hot[i] & kind_hot[3]}} & {3'b000, l2_scale[21 * i +: 21]});
    end
    for (int s = 0; s < 4; s++) begin
      param_value = param_value | ({24{param_hot[8 * s] & kind_hot[4]}} & l3_bias[24 * s +: 24]);
      param_value = param_value | ({24{param_hot[8 * s + 1] & kind_hot[5]}} & {3'b000, l3_scale[21 * s +: 21]});
    end
  end

  // assemble STATUS
  always_comb begin
    status_value = '0;
    status_value[STATUS_IDLE] = idle;
    status_value[STATUS_BUSY] = busy;
    status_value[STATUS_FRAMING_ERROR] = framing_error;
    status_value[STATUS_COLUMN_ERROR] = column_error;
    status_value[STATUS_BUSY_ERROR] = busy_error;
  end

  // select the other registers
  assign misc_value = ({32{sel_id}} & {ID_MAGIC, ID_VERSION, 8'(P)})
                    | ({32{sel_ctrl}} & {31'b0, run})
                    | ({32{sel_status}} & status_value)
                    | ({32{sel_count}} & block_count)
                    | ({32{sel_thresh0}} & {24'b0, thresh0})
                    | ({32{sel_thresh1}} & {24'b0, thresh1})
                    | ({32{sel_thresh2}} & {24'b0, thresh2})
                    | ({32{sel_weight_addr}} & {23'b0, weight_addr});

  // register both selections
  always_ff @(posedge reg_clk) begin
    if (stage_decode) begin
      misc_value_q <= misc_value;
    end
    if (stage_gather) begin
      param_value_q <= param_value;
    end
  end

  assign read_value = sel_param ? {8'b0, param_value_q} : misc_value_q;

  // load the read data with the acknowledge
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      if (!req_sync) begin
        rdata <= '0;
      end
    end else if (stage_select) begin
      rdata <= refused_read ? 32'd0 : read_value;
    end else if (stage_wait3) begin
      rdata <= sel_weight_lo ? wt_rdata[31:0] : wt_rdata[63:32];
    end
  end

  // control and thresholds
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      run <= 1'b0;
      thresh0 <= '0;
      thresh1 <= '0;
      thresh2 <= '0;
    end else if (write_ok) begin
      if (sel_ctrl) begin
        run <= req_wdata[0];
      end
      if (sel_thresh0) begin
        thresh0 <= req_wdata[7:0];
      end
      if (sel_thresh1) begin
        thresh1 <= req_wdata[7:0];
      end
      if (sel_thresh2) begin
        thresh2 <= req_wdata[7:0];
      end
    end
  end

  // count blocks in flight and blocks sent
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      in_flight <= '0;
      block_count <= '0;
    end else begin
      in_flight <= in_flight + {3'b000, hdr_push} - {3'b000, block_sent};
      block_count <= block_count + {31'b0, block_sent};
    end
  end

  // keep the sticky errors, a new event winning over a clear
  assign status_clear = (write_ok & sel_status) ? req_wdata : 32'd0;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      framing_error <= 1'b0;
      column_error <= 1'b0;
      busy_error <= 1'b0;
    end else begin
      framing_error <= err_framing | (framing_error & ~status_clear[STATUS_FRAMING_ERROR]);
      column_error <= err_column | (column_error & ~status_clear[STATUS_COLUMN_ERROR]);
      busy_error <= write_refused | (stage_select & refused_read) | (busy_error & ~status_clear[STATUS_BUSY_ERROR]);
    end
  end

  // weight window
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      weight_addr <= '0;
      weight_lo <= '0;
    end else if (write_ok) begin
      if (sel_weight_addr) begin
        weight_addr <= req_wdata[8:0];
      end
      if (sel_weight_lo) begin
        weight_lo <= req_wdata;
      end
      if (sel_weight_hi) begin
        weight_addr <= weight_addr + 9'd1;
      end
    end
  end

  // drive the weight store for one cycle
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      wt_ce <= 1'b0;
      wt_we <= 1'b0;
    end else begin
      wt_ce <= (write_ok & sel_weight_hi) | weight_read;
      wt_we <= write_ok & sel_weight_hi;
    end
  end

  always_ff @(posedge reg_clk) begin
    if ((write_ok & sel_weight_hi) | weight_read) begin
      wt_addr <= weight_addr;
      wt_wdata <= {req_wdata, weight_lo};
    end
  end

  // clock the parameters only when one is written
  nlf_clock_gate u_param_gate (
    .clk(clk),
    .rst(rst),
    .enable(param_write),
    .test_en(test_en),
    .gclk(param_clk)
  );

  // parameters
  always_ff @(posedge param_clk) begin
    if (rst) begin
      l1_bias <= '0;
      l1_scale <= '0;
      l2_bias <= '0;
      l2_scale <= '0;
      l3_bias <= '0;
      l3_scale <= '0;
    end else if (param_write) begin
      for (int s = 0; s < 4; s++) begin
        for (int o = 0; o < 8; o++) begin
          if ((param_set == 2'(s)) && (param_channel == 3'(o))) begin
            if (sel_l1_bias) begin
              l1_bias[24 * (8 * s + o) +: 24] <= req_wdata[23:0];
            end
            if (sel_l1_scale) begin
              l1_scale[21 * (8 * s + o) +: 21] <= req_wdata[20:0];
            end
            if (sel_l2_bias) begin
              l2_bias[24 * (8 * s + o) +: 24] <= req_wdata[23:0];
            end
            if (sel_l2_scale) begin
              l2_scale[21 * (8 * s + o) +: 21] <= req_wdata[20:0];
            end
          end
        end
        if (param_set == 2'(s)) begin
          if (sel_l3_bias) begin
            l3_bias[24 * s +: 24] <= req_wdata[23:0];
          end
          if (sel_l3_scale) begin
            l3_scale[21 * s +: 21] <= req_wdata[20:0];
          end
        end
      end
    end
  end

endmodule
