module mask_fill (
  input  logic [3:0]  last_row,
  output logic [15:0] row_valid
);

  // rows past the tile's valid count may hold stale or unwritten words
  always_comb begin
    for (int row = 0; row < 16; row++) begin
      row_valid[row] = 4'(row) <= last_row;
    end
  end

endmodule
