// Halo left-column store

module nlf_loader_left_store (
  input  logic          clk,
  input  logic          rst,

  // rows in tile order, row 0 at the head
  input  logic          shift,
  input  logic [29:0]   shift_data,
  output logic [119:0]  head,

  // position of the stored block
  input  logic          record,
  input  logic [7:0]    record_column,
  input  logic [7:0]    record_row,
  output logic          position_valid,
  output logic [7:0]    position_column,
  output logic [7:0]    position_row
);

  localparam int ROWS = 67;

  logic [29:0] entry [ROWS];

  // A block reads row y at the head before it shifts in its own row y at the tail,
  // so the array is rewritten in place over the 67 rows of one tile.
  always_ff @(posedge clk) begin
    if (shift) begin
      for (int i = 0; i < ROWS - 1; i++) begin
        entry[i] <= entry[i + 1];
      end
      entry[ROWS - 1] <= shift_data;
    end
  end

  assign head = {entry[3], entry[2], entry[1], entry[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      position_valid <= 1'b0;
    end else if (record) begin
      position_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (record) begin
      position_column <= record_column;
      position_row <= record_row;
    end
  end

endmodule
