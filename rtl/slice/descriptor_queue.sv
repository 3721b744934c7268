module descriptor_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        desc_valid,
  input  logic [39:0] desc_data,
  output logic        desc_credit,
  output logic        sequence_error,
  input  logic        leave,
  output logic        head_valid,
  output logic        head_op,
  output logic [4:0]  head_pass,
  output logic [5:0]  head_seg,
  output logic [6:0]  head_tile,
  output logic [3:0]  head_last_row,
  output logic        head_half,
  output logic [3:0]  head_slot,
  output logic        head_last,
  output logic        head_close
);

  logic        input_valid_q;
  logic        input_op_q;
  logic [4:0]  input_pass_q;
  logic [5:0]  input_seg_q;
  logic [6:0]  input_tile_q;
  logic [3:0]  input_rows_q;
  logic        input_half_q;
  logic [3:0]  input_slot_q;
  logic        input_last_q;
  logic        input_close_q;
  logic [6:0]  input_seq_q;
  logic [6:0]  expected_seq_q;
  logic [29:0] input_word;
  logic [29:0] entry_word [8];
  logic [7:0]  entry_clk;
  logic [7:0]  read_select_q;
  logic [7:0]  write_select_q;
  logic [7:0]  entry_valid_q;
  logic        queue_empty_q;
  logic        single_entry;
  logic        queue_empty;
  logic        enqueue;
  logic        dequeue;
  logic [29:0] head_word;

  // pin register
  // FIRST and BATCH_END are not used in the slice, and ROWS is kept as the
  // last row index, for which its four low bits suffice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_op_q <= desc_data[0];
    input_pass_q <= desc_data[5:1];
    input_seg_q <= desc_data[11:6];
    input_tile_q <= desc_data[18:12];
    input_rows_q <= desc_data[22:19];
    input_half_q <= desc_data[24];
    input_slot_q <= desc_data[28:25];
    input_last_q <= desc_data[30];
    input_close_q <= desc_data[31];
    input_seq_q <= desc_data[39:33];
  end

  // sequence check
  assign sequence_error = input_valid_q & (input_seq_q != expected_seq_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected_seq_q <= 7'd0;
    end else if (input_valid_q) begin
      expected_seq_q <= input_seq_q + 7'd1;
    end
  end

  // queue
  // an empty queue passes the pin register straight to the bank address
  // register
  assign input_word = {
    input_close_q,
    input_last_q,
    input_slot_q,
    input_half_q,
    input_rows_q - 4'd1,
    input_tile_q,
    input_seg_q,
    input_pass_q,
    input_op_q
  };

  // one-hot pointers pick the head without a decoder. The empty flag is a
  // register, and leave reaches only its last gate.
  assign queue_empty = queue_empty_q;
  assign single_entry = (entry_valid_q & ~read_select_q) == 8'b0000_0000;
  assign enqueue = input_valid_q & ~(queue_empty & leave);
  assign dequeue = leave & ~queue_empty;

  // every descriptor is written into the free entry, and counts only if it
  // is enqueued, which keeps leave off the clock gates' enables
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(input_valid_q & write_select_q[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [29:0] word_q;

    always_ff @(posedge entry_clk[entry]) begin
      word_q <= input_word;
    end

    assign entry_word[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select_q <= 8'b0000_0001;
    end else if (dequeue) begin
      read_select_q <= {read_select_q[6:0], read_select_q[7]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select_q <= 8'b0000_0001;
    end else if (enqueue) begin
      write_select_q <= {write_select_q[6:0], write_select_q[7]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_empty_q <= 1'b1;
    end else if (queue_empty_q) begin
      queue_empty_q <= ~input_valid_q | leave;
    end else begin
      queue_empty_q <= leave & single_entry & ~input_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid_q <= 8'b0000_0000;
    end else begin
      entry_valid_q <= (entry_valid_q | ({8{enqueue}} & write_select_q)) & ~({8{dequeue}} & read_select_q);
    end
  end

  always_comb begin
    head_word = input_word;
    if (!queue_empty) begin
      head_word = '0;
      for (int entry = 0; entry < 8; entry++) begin
        head_word = head_word | ({30{read_select_q[entry]}} & entry_word[entry]);
      end
    end
  end

  assign head_valid = input_valid_q | ~queue_empty;
  assign head_op = head_word[0];
  assign head_pass = head_word[5:1];
  assign head_seg = head_word[11:6];
  assign head_tile = head_word[18:12];
  assign head_last_row = head_word[22:19];
  assign head_half = head_word[23];
  assign head_slot = head_word[27:24];
  assign head_last = head_word[28];
  assign head_close = head_word[29];

  // credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_credit <= 1'b0;
    end else begin
      desc_credit <= leave;
    end
  end

endmodule
