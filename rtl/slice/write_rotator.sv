module write_rotator (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             take,
  input  logic [1:0]       rotation,
  input  logic [255:0]     head_data,
  output logic [3:0][63:0] write_data
);

  logic [3:0][63:0] groups;
  logic             data_clk;

  assign groups = head_data;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // bank b takes group (b - r) mod 4 of row r, rotation being r mod 4
  always_ff @(posedge data_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      write_data[bank] <= groups[2'(bank) - rotation];
    end
  end

endmodule
