module egress_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         egress_valid,
  output logic [255:0] egress_data,
  input  logic         egress_credit,
  input  logic         burst_start,
  output logic         credit_ready,
  output logic         credit_error
);

  logic       credit_q;
  logic [4:0] credit_count_q;
  logic [4:0] credit_free_q;
  logic       credit_taken;
  logic       data_clk;

  // egress register
  clock_gate u_data_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    egress_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= beat_valid;
    end
  end

  // credit counters
  // the count falls as each beat is sent and flags an extra credit. The free
  // count falls by four as a burst of reads starts, which reserves a credit
  // for every beat in the read pipeline.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= egress_credit;
    end
  end

  assign credit_error = credit_q & (credit_count_q == 5'd16);
  assign credit_taken = credit_q & ~credit_error;
  assign credit_ready = credit_free_q >= 5'd4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count_q <= 5'd16;
      credit_free_q <= 5'd16;
    end else begin
      credit_count_q <= credit_count_q + 5'(credit_taken) - 5'(beat_valid);
      credit_free_q <= credit_free_q + 5'(credit_taken) - {2'b00, burst_start, 2'b00};
    end
  end

endmodule
