module sideband_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        take,
  input  logic [23:0] head_side,
  input  logic [23:0] expected_side,
  input  logic        sequence_error,
  input  logic        credit_error,
  output logic        error
);

  logic side_error;

  assign side_error = take & (head_side != expected_side);

  // sticky until reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error <= 1'b0;
    end else begin
      error <= error | side_error | sequence_error | credit_error;
    end
  end

endmodule
