module ingress_aligner (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  output logic        take,
  input  logic        queue_valid,
  input  logic        queue_op,
  input  logic [4:0]  queue_pass,
  input  logic [5:0]  queue_seg,
  input  logic [6:0]  queue_tile,
  input  logic [3:0]  queue_last_row,
  input  logic        queue_half,
  input  logic [3:0]  queue_slot,
  input  logic        queue_last,
  input  logic        queue_close,
  output logic        leave,
  input  logic        next_write_half,
  input  logic        next_write_open,
  output logic        closing,
  output logic [3:0]  slot,
  output logic [3:0]  row,
  output logic [3:0]  last_row,
  output logic [23:0] expected_side
);

  logic       tile_valid_q;
  logic       tile_op_q;
  logic [4:0] tile_pass_q;
  logic [5:0] tile_seg_q;
  logic [6:0] tile_index_q;
  logic [3:0] tile_last_row_q;
  logic [3:0] tile_slot_q;
  logic       tile_last_q;
  logic       tile_close_q;
  logic [3:0] row_q;
  logic       last_beat_q;
  logic       tile_done;
  logic       tile_free;
  logic       tile_clk;

  // row of the beat
  // the last row is flagged a cycle ahead, to keep the compare off the path
  // from a completed tile to the next descriptor's leave
  assign take = beat_valid & tile_valid_q;
  assign tile_done = take & last_beat_q;
  assign closing = tile_done & tile_close_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_q <= 4'd0;
    end else if (tile_done) begin
      row_q <= 4'd0;
    end else if (take) begin
      row_q <= row_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      last_beat_q <= queue_last_row == 4'd0;
    end else if (take) begin
      last_beat_q <= row_q + 4'd1 == tile_last_row_q;
    end
  end

  // bank address register
  // the next descriptor leaves the queue on the edge that completes the tile
  // before it, and ingress loses no cycle between tiles
  assign tile_free = ~tile_valid_q | tile_done;
  assign leave = tile_free & queue_valid & (queue_half == next_write_half) & next_write_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_valid_q <= 1'b0;
    end else begin
      tile_valid_q <= leave | ~tile_free;
    end
  end

  clock_gate u_tile_gate (
    .clk(clk),
    .enable(leave),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_op_q <= queue_op;
    tile_pass_q <= queue_pass;
    tile_seg_q <= queue_seg;
    tile_index_q <= queue_tile;
    tile_last_row_q <= queue_last_row;
    tile_slot_q <= queue_slot;
    tile_last_q <= queue_last;
    tile_close_q <= queue_close;
  end

  assign slot = tile_slot_q;
  assign row = row_q;
  assign last_row = tile_last_row_q;

  // sideband of the beat at this row
  assign expected_side = {
    tile_last_q & last_beat_q,
    tile_op_q,
    tile_pass_q,
    tile_index_q,
    row_q,
    tile_seg_q
  };

endmodule
