// Halo row-store tags

module nlf_loader_tags (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [4:0]  write_column,
  input  logic [7:0]  write_row,
  input  logic        read_load,
  input  logic [4:0]  read_column,
  output logic        read_valid,
  output logic [7:0]  read_row
);

  localparam int COLUMNS = 30;

  logic [COLUMNS-1:0] tag_valid;
  logic [7:0]         tag_row [COLUMNS];
  logic [COLUMNS-1:0] read_select;

  // Clear the valid bits on reset, keep the rows
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      for (int i = 0; i < COLUMNS; i++) begin
        if (write && write_column == 5'(i)) begin
          tag_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COLUMNS; i++) begin
      if (write && write_column == 5'(i)) begin
        tag_row[i] <= write_row;
      end
    end
  end

  // Decode the column a cycle ahead, so that the read is a one-hot select.
  // Columns 30 and 31 select nothing and read as invalid.
  always_ff @(posedge clk) begin
    if (read_load) begin
      for (int i = 0; i < COLUMNS; i++) begin
        read_select[i] <= read_column == 5'(i);
      end
    end
  end

  always_comb begin
    read_valid = 1'b0;
    read_row = 8'd0;
    for (int i = 0; i < COLUMNS; i++) begin
      read_valid = read_valid | (read_select[i] & tag_valid[i]);
      read_row = read_row | ({8{read_select[i]}} & tag_row[i]);
    end
  end

endmodule
