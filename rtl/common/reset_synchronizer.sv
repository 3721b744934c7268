module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic sample_q;

  // reset is asserted and released on clock edges, and neither flop has a clear
  always_ff @(posedge clk) begin
    sample_q <= rst_n;
    rst_n_sync <= sample_q;
  end

endmodule
