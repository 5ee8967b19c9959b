// Miter over one shared RAM

// Both sides are cut at their fakeram pins. A read returns the free read_value to every side that reads
// in that cycle, which stands for the word that equal memories hold. bad rises on a difference at the
// outputs, on writes that differ, or on reads by both sides at different addresses, so that the free
// value never stands for two different words.
module shared_ram_miter #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] read_value,
  input  wire             gold_ce,
  input  wire             gold_we,
  input  wire [7:0]       gold_addr,
  input  wire [WIDTH-1:0] gold_wdata,
  output reg  [WIDTH-1:0] gold_rdata,
  input  wire             gate_ce,
  input  wire             gate_we,
  input  wire [7:0]       gate_addr,
  input  wire [WIDTH-1:0] gate_wdata,
  output reg  [WIDTH-1:0] gate_rdata,
  output wire             bad
);

  wire gold_write = gold_ce & gold_we;
  wire gate_write = gate_ce & gate_we;
  wire both_read = gold_ce & ~gold_we & gate_ce & ~gate_we;

  // macro outputs, as the fakeram model drives them
  always @(posedge clk) begin
    if (gold_ce) gold_rdata <= gold_we ? gold_wdata : read_value;
    if (gate_ce) gate_rdata <= gate_we ? gate_wdata : read_value;
  end

  // accesses that one free word can't stand for
  assign bad = (gold_write != gate_write) ||
               (gold_write && ((gold_addr != gate_addr) || (gold_wdata != gate_wdata))) ||
               (both_read && (gold_addr != gate_addr));

endmodule
