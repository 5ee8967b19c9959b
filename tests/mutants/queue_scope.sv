// Write queue fed with even counts

// Every group that the sequencer loads into the queue has an even count at P = 8 (queue_count_lemma.sv),
// so bit 0 of load_count is held low unless EVEN_COUNTS is cleared. The data clock is the core clock:
// the queue's words load only under load, which is the enable of their clock gate in nlf_core.
module queue_scope #(
  parameter int P = 8,
  parameter bit EVEN_COUNTS = 1'b1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            load,
  input  logic            load_ring2,
  input  logic [3:0]      load_count,
  input  logic [64*P-1:0] load_words,
  output logic            ring1_write,
  output logic            ring2_write,
  output logic [63:0]     write_data,
  output logic            busy
);

  nlf_write_queue #(
    .P(P)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .data_clk(clk),
    .load(load),
    .load_ring2(load_ring2),
    .load_count({load_count[3:1], load_count[0] & ~EVEN_COUNTS}),
    .load_words(load_words),
    .ring1_write(ring1_write),
    .ring2_write(ring2_write),
    .write_data(write_data),
    .data_enable(),
    .busy(busy)
  );

endmodule
