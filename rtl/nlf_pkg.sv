// NLF shared constants

package nlf_pkg;

  // output packer
  localparam int PACK_SLOTS = 64;

  // identification
  localparam logic [15:0] ID_MAGIC = 16'h4E4C;
  localparam logic [7:0] ID_VERSION = 8'd1;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_BLOCK_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_THRESH0 = 16'h0004;
  localparam logic [15:0] ADDR_THRESH1 = 16'h0005;
  localparam logic [15:0] ADDR_THRESH2 = 16'h0006;
  localparam logic [15:0] ADDR_WEIGHT_ADDR = 16'h0008;
  localparam logic [15:0] ADDR_WEIGHT_LO = 16'h0009;
  localparam logic [15:0] ADDR_WEIGHT_HI = 16'h000A;

  // parameters of set s from ADDR_PARAM_BASE + 0x40 s, at these offsets
  localparam logic [15:0] ADDR_PARAM_BASE = 16'h0100;
  localparam logic [5:0] OFFSET_L1_BIAS = 6'h00;
  localparam logic [5:0] OFFSET_L1_SCALE = 6'h08;
  localparam logic [5:0] OFFSET_L2_BIAS = 6'h10;
  localparam logic [5:0] OFFSET_L2_SCALE = 6'h18;
  localparam logic [5:0] OFFSET_L3_BIAS = 6'h20;
  localparam logic [5:0] OFFSET_L3_SCALE = 6'h21;

  // STATUS bits
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_FRAMING_ERROR = 8;
  localparam int STATUS_COLUMN_ERROR = 9;
  localparam int STATUS_BUSY_ERROR = 10;

endpackage
