module read_rotator (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  read_issue,
  input  logic                  read_half,
  input  logic [1:0]            read_group,
  input  logic [1:0]            read_quad,
  input  logic [3:0]            read_last_row,
  input  logic [1:0][3:0][63:0] bank_rdata,
  output logic                  fill_valid,
  output logic                  fill_buffer,
  output logic [1:0]            fill_quad,
  output logic [3:0]            fill_last_row,
  output logic [3:0][63:0]      fill_data
);

  logic             address_valid_q;
  logic             address_half_q;
  logic [1:0]       address_group_q;
  logic [1:0]       address_quad_q;
  logic [3:0]       address_last_row_q;
  logic             sram_valid_q;
  logic             sram_half_q;
  logic [1:0]       sram_group_q;
  logic [1:0]       sram_quad_q;
  logic [3:0]       sram_last_row_q;
  logic             data_valid_q;
  logic [1:0]       data_group_q;
  logic [1:0]       data_quad_q;
  logic [3:0]       data_last_row_q;
  logic [3:0][63:0] data_q;
  logic             data_clk;

  // read pipeline
  // the row count travels with the read, because the table entry of a slot
  // is rewritten once its half has been read out
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid_q <= 1'b0;
      sram_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      address_valid_q <= read_issue;
      sram_valid_q <= address_valid_q;
      data_valid_q <= sram_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    address_half_q <= read_half;
    address_group_q <= read_group;
    address_quad_q <= read_quad;
    address_last_row_q <= read_last_row;
    sram_half_q <= address_half_q;
    sram_group_q <= address_group_q;
    sram_quad_q <= address_quad_q;
    sram_last_row_q <= address_last_row_q;
    data_group_q <= sram_group_q;
    data_quad_q <= sram_quad_q;
    data_last_row_q <= sram_last_row_q;
  end

  // read data registers
  clock_gate u_data_gate (
    .clk(clk),
    .enable(sram_valid_q),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= bank_rdata[sram_half_q];
  end

  // read rotator
  // row 4k + j comes from bank (j + g) mod 4
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      fill_data[row] = data_q[2'(row) + data_group_q];
    end
  end

  assign fill_valid = data_valid_q;
  assign fill_buffer = data_group_q[0];
  assign fill_quad = data_quad_q;
  assign fill_last_row = data_last_row_q;

endmodule
