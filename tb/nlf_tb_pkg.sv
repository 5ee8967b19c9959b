// NLF testbench constants and reporting

package nlf_tb_pkg;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_BLOCK_COUNT = 16'h0003;
  localparam logic [15:0] REG_THRESH0 = 16'h0004;
  localparam logic [15:0] REG_THRESH1 = 16'h0005;
  localparam logic [15:0] REG_THRESH2 = 16'h0006;
  localparam logic [15:0] REG_WEIGHT_ADDR = 16'h0008;
  localparam logic [15:0] REG_WEIGHT_LO = 16'h0009;
  localparam logic [15:0] REG_WEIGHT_HI = 16'h000A;
  localparam logic [15:0] REG_PARAM_BASE = 16'h0100;

  localparam logic [31:0] ID_UPPER = 32'h4E4C_0100;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_FRAMING = 8;
  localparam int STATUS_COLUMN = 9;
  localparam int STATUS_BUSY_ERROR = 10;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0700;

  // block format
  localparam int BLOCK_BEATS = 257;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_SETUP = 4096;
  localparam int MAX_BLOCKS = 256;
  localparam int CUT_BEATS = 13;

  // error accounting
  int errors = 0;
  string first_error = "";
  int error_limit = 20;

  function automatic void report_error(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      $display("BENCH FAIL %s", message);
    end
    $error("%s", message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL stopped after %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  // xorshift32, never seeded with zero
  function automatic logic [31:0] scramble(logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h9E37_79B9 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // parameter register of set s, by offset
  function automatic logic [15:0] param_address(int set, int offset);
    return REG_PARAM_BASE + 16'(set * 'h40 + offset);
  endfunction

  // width mask of each parameter register
  function automatic logic [31:0] param_mask(int offset);
    if (offset < 'h08) return 32'h00FF_FFFF;
    if (offset < 'h10) return 32'h001F_FFFF;
    if (offset < 'h18) return 32'h00FF_FFFF;
    if (offset < 'h20) return 32'h001F_FFFF;
    if (offset == 'h20) return 32'h00FF_FFFF;
    return 32'h001F_FFFF;
  endfunction

  // listed parameter offsets of one set
  function automatic bit param_listed(int offset);
    return offset < 'h22;
  endfunction

  function automatic logic [9:0] pixel_of(logic [159:0] beat, int index);
    return beat[10 * index +: 10];
  endfunction

endpackage
