module slice_banks (
  input  logic                  clk,
  input  logic [1:0][3:0]       bank_ce,
  input  logic [1:0][3:0]       bank_we,
  input  logic [1:0][3:0][7:0]  bank_addr,
  input  logic [3:0][63:0]      write_data,
  output logic [1:0][3:0][63:0] bank_rdata
);

  // bank b of both halves shares the write data register of its pin channel

  sram_256x64 u_half0_bank0 (
    .clk(clk),
    .ce(bank_ce[0][0]),
    .we(bank_we[0][0]),
    .addr(bank_addr[0][0]),
    .wdata(write_data[0]),
    .rdata(bank_rdata[0][0])
  );

  sram_256x64 u_half0_bank1 (
    .clk(clk),
    .ce(bank_ce[0][1]),
    .we(bank_we[0][1]),
    .addr(bank_addr[0][1]),
    .wdata(write_data[1]),
    .rdata(bank_rdata[0][1])
  );

  sram_256x64 u_half0_bank2 (
    .clk(clk),
    .ce(bank_ce[0][2]),
    .we(bank_we[0][2]),
    .addr(bank_addr[0][2]),
    .wdata(write_data[2]),
    .rdata(bank_rdata[0][2])
  );

  sram_256x64 u_half0_bank3 (
    .clk(clk),
    .ce(bank_ce[0][3]),
    .we(bank_we[0][3]),
    .addr(bank_addr[0][3]),
    .wdata(write_data[3]),
    .rdata(bank_rdata[0][3])
  );

  sram_256x64 u_half1_bank0 (
    .clk(clk),
    .ce(bank_ce[1][0]),
    .we(bank_we[1][0]),
    .addr(bank_addr[1][0]),
    .wdata(write_data[0]),
    .rdata(bank_rdata[1][0])
  );

  sram_256x64 u_half1_bank1 (
    .clk(clk),
    .ce(bank_ce[1][1]),
    .we(bank_we[1][1]),
    .addr(bank_addr[1][1]),
    .wdata(write_data[1]),
    .rdata(bank_rdata[1][1])
  );

  sram_256x64 u_half1_bank2 (
    .clk(clk),
    .ce(bank_ce[1][2]),
    .we(bank_we[1][2]),
    .addr(bank_addr[1][2]),
    .wdata(write_data[2]),
    .rdata(bank_rdata[1][2])
  );

  sram_256x64 u_half1_bank3 (
    .clk(clk),
    .ce(bank_ce[1][3]),
    .we(bank_we[1][3]),
    .addr(bank_addr[1][3]),
    .wdata(write_data[3]),
    .rdata(bank_rdata[1][3])
  );

endmodule
