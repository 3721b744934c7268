module bank_address (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 write_half,
  input  logic                 write_enable,
  input  logic [3:0]           write_slot,
  input  logic [3:0]           write_row,
  input  logic                 read_enable,
  input  logic [3:0]           read_slot,
  input  logic [1:0]           read_group,
  input  logic [1:0]           read_quad,
  output logic [1:0][3:0]      bank_ce,
  output logic [1:0][3:0]      bank_we,
  output logic [1:0][3:0][7:0] bank_addr
);

  logic [1:0] writing;
  logic [1:0] reading;

  assign writing[0] = write_enable & ~write_half;
  assign writing[1] = write_enable & write_half;
  assign reading[0] = read_enable & write_half;
  assign reading[1] = read_enable & ~write_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        bank_ce[half] <= {4{writing[half] | reading[half]}};
        bank_we[half] <= {4{writing[half]}};
      end
    end
  end

  // group g of row r lies in bank (r + g) mod 4 at word 16 * slot + r. A
  // column read of rows 4k to 4k+3 takes row 4k + ((b - g) mod 4) from bank b.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (write_half == 1'(half)) begin
          bank_addr[half][bank] <= {write_slot, write_row};
        end else begin
          bank_addr[half][bank] <= {read_slot, read_quad, 2'(bank) - read_group};
        end
      end
    end
  end

endmodule
