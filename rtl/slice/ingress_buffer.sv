module ingress_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         ingress_valid,
  input  logic [255:0] ingress_data,
  input  logic [23:0]  ingress_side,
  output logic         ingress_ready,
  input  logic         take,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [23:0]  head_side
);

  logic         ready_q;
  logic         input_valid_q;
  logic [279:0] input_word_q;
  logic         input_clk;
  logic [1:0]   skid_count_q;
  logic         skid_read_q;
  logic         skid_write_q;
  logic [279:0] skid_word [2];
  logic [1:0]   skid_clk;
  logic         skid_empty;
  logic         push;
  logic         pop;
  logic [1:0]   next_count;
  logic         next_ready;
  logic [279:0] head_word;

  // pin register
  clock_gate u_input_gate (
    .clk(clk),
    .enable(ready_q),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word_q <= {ingress_side, ingress_data};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= ingress_valid & ready_q;
    end
  end

  // skid buffer
  // a beat in the pin register bypasses an empty skid buffer
  assign skid_empty = skid_count_q == 2'd0;
  assign push = input_valid_q & ~(skid_empty & take);
  assign pop = take & ~skid_empty;
  assign next_count = skid_count_q + 2'(push) - 2'(pop);

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    clock_gate u_skid_gate (
      .clk(clk),
      .enable(push & (skid_write_q == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk(skid_clk[entry])
    );

    logic [279:0] word_q;

    always_ff @(posedge skid_clk[entry]) begin
      word_q <= input_word_q;
    end

    assign skid_word[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count_q <= 2'd0;
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      skid_count_q <= next_count;
      skid_read_q <= skid_read_q ^ pop;
      skid_write_q <= skid_write_q ^ push;
    end
  end

  // ready
  // ready is high only if the beat it admits still fits when no beat is
  // taken, counting the beat that may arrive under the current ready
  assign next_ready = ~next_count[1] & (~next_count[0] | ~ready_q);

  // the port has a copy of its own, to keep its output budget
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      ingress_ready <= 1'b0;
    end else begin
      ready_q <= next_ready;
      ingress_ready <= next_ready;
    end
  end

  // head of the buffer
  assign head_valid = input_valid_q | ~skid_empty;
  assign head_word = skid_empty ? input_word_q : skid_word[skid_read_q];
  assign head_data = head_word[255:0];
  assign head_side = head_word[279:256];

endmodule
