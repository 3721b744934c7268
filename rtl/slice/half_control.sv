module half_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       closing,
  input  logic [3:0] closing_slot,
  input  logic       credit_ready,
  output logic       write_half,
  output logic       next_write_half,
  output logic       next_write_open,
  output logic       burst_start,
  output logic       read_issue,
  output logic [3:0] read_slot,
  output logic [1:0] read_group,
  output logic [1:0] read_quad
);

  logic       write_half_q;
  logic       write_closed_q;
  logic [3:0] close_slot_q;
  logic       read_active_q;
  logic [3:0] read_slot_q;
  logic [3:0] read_last_slot_q;
  logic [1:0] read_group_q;
  logic [1:0] read_quad_q;
  logic       read_last_tile_q;
  logic       group_done;
  logic       tile_done;
  logic       half_read_out;
  logic       closed;
  logic       swap;

  // read address generator
  // a burst of four reads fills one transpose buffer. It starts only with
  // four egress credits in hand, and its beats never wait.
  assign burst_start = read_active_q & (read_quad_q == 2'd0) & credit_ready;
  assign read_issue = burst_start | (read_quad_q != 2'd0);
  assign group_done = read_issue & (read_quad_q == 2'd3);
  assign tile_done = group_done & (read_group_q == 2'd3);
  assign half_read_out = tile_done & read_last_tile_q;

  // the compare is registered, because slot and last slot settle at least
  // 15 reads before the last read of a tile
  always_ff @(posedge clk) begin
    read_last_tile_q <= read_slot_q == read_last_slot_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_quad_q <= 2'd0;
      read_group_q <= 2'd0;
      read_slot_q <= 4'd0;
    end else begin
      read_quad_q <= read_quad_q + 2'(read_issue);
      read_group_q <= read_group_q + 2'(group_done);
      if (half_read_out) begin
        read_slot_q <= 4'd0;
      end else if (tile_done) begin
        read_slot_q <= read_slot_q + 4'd1;
      end
    end
  end

  // close and swap
  // the swap is taken on the edge of the last read of the read half, and the
  // first read of the new read half follows it with no gap
  assign closed = write_closed_q | closing;
  assign swap = closed & (~read_active_q | half_read_out);
  assign next_write_half = write_half_q ^ swap;
  assign next_write_open = swap | ~closed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_half_q <= 1'b0;
      write_closed_q <= 1'b0;
      read_active_q <= 1'b0;
    end else begin
      write_half_q <= next_write_half;
      write_closed_q <= closed & ~swap;
      read_active_q <= swap | (read_active_q & ~half_read_out);
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      close_slot_q <= closing_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      read_last_slot_q <= write_closed_q ? close_slot_q : closing_slot;
    end
  end

  assign write_half = write_half_q;
  assign read_slot = read_slot_q;
  assign read_group = read_group_q;
  assign read_quad = read_quad_q;

endmodule
