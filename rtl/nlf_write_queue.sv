// NLF line-buffer write queue

module nlf_write_queue #(
  parameter int P = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              data_clk,

  // one group's words from the requant lanes
  input  logic              load,
  input  logic              load_ring2,
  input  logic [3:0]        load_count,
  input  logic [64*P-1:0]   load_words,

  // one word a cycle into a ring
  output logic              ring1_write,
  output logic              ring2_write,
  output logic [63:0]       write_data,

  output logic              data_enable,
  output logic              busy
);

  logic [63:0] words_q [P];
  logic [3:0]  count;
  logic [3:0]  index;
  logic        ring2;
  logic        draining;

  assign draining = count != 4'd0;
  assign ring1_write = draining & ~ring2;
  assign ring2_write = draining & ring2;
  assign busy = draining;
  assign data_enable = load;

  // select the next word
  always_comb begin
    write_data = words_q[0];
    for (int l = 1; l < P; l++) begin
      if (index == 4'(l)) begin
        write_data = words_q[l];
      end
    end
  end

  // queue words
  always_ff @(posedge data_clk) begin
    if (load) begin
      for (int l = 0; l < P; l++) begin
        words_q[l] <= load_words[64 * l +: 64];
      end
    end
  end

  // drain pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      index <= 4'd0;
      ring2 <= 1'b0;
    end else if (load) begin
      count <= load_count;
      index <= 4'd0;
      ring2 <= load_ring2;
    end else if (draining) begin
      count <= count - 4'd1;
      index <= index + 4'd1;
    end
  end

  // A group's words must be written before the next group's arrive.
  always_ff @(posedge clk) begin
    if (!rst && load) begin
      assert (count <= 4'd1);
    end
  end

endmodule
