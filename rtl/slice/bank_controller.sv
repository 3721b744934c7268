module bank_controller (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 desc_valid,
  input  logic [39:0]          desc_data,
  output logic                 desc_credit,
  output logic                 sequence_error,
  input  logic                 beat_valid,
  output logic                 take,
  output logic [1:0]           write_rotation,
  output logic [23:0]          expected_side,
  input  logic                 credit_ready,
  output logic                 burst_start,
  output logic                 read_issue,
  output logic                 read_half,
  output logic [1:0]           read_group,
  output logic [1:0]           read_quad,
  output logic [3:0]           read_last_row,
  output logic [1:0][3:0]      bank_ce,
  output logic [1:0][3:0]      bank_we,
  output logic [1:0][3:0][7:0] bank_addr
);

  logic       queue_valid;
  logic       queue_op;
  logic [4:0] queue_pass;
  logic [5:0] queue_seg;
  logic [6:0] queue_tile;
  logic [3:0] queue_last_row;
  logic       queue_half;
  logic [3:0] queue_slot;
  logic       queue_last;
  logic       queue_close;
  logic       leave;
  logic       write_half;
  logic       next_write_half;
  logic       next_write_open;
  logic       closing;
  logic [3:0] write_slot;
  logic [3:0] tile_last_row;
  logic [3:0] read_slot;
  logic [3:0] write_row;

  descriptor_queue u_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .sequence_error(sequence_error),
    .leave(leave),
    .head_valid(queue_valid),
    .head_op(queue_op),
    .head_pass(queue_pass),
    .head_seg(queue_seg),
    .head_tile(queue_tile),
    .head_last_row(queue_last_row),
    .head_half(queue_half),
    .head_slot(queue_slot),
    .head_last(queue_last),
    .head_close(queue_close)
  );

  ingress_aligner u_aligner (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .take(take),
    .queue_valid(queue_valid),
    .queue_op(queue_op),
    .queue_pass(queue_pass),
    .queue_seg(queue_seg),
    .queue_tile(queue_tile),
    .queue_last_row(queue_last_row),
    .queue_half(queue_half),
    .queue_slot(queue_slot),
    .queue_last(queue_last),
    .queue_close(queue_close),
    .leave(leave),
    .next_write_half(next_write_half),
    .next_write_open(next_write_open),
    .closing(closing),
    .slot(write_slot),
    .row(write_row),
    .last_row(tile_last_row),
    .expected_side(expected_side)
  );

  half_control u_halves (
    .clk(clk),
    .reset_n(reset_n),
    .closing(closing),
    .closing_slot(write_slot),
    .credit_ready(credit_ready),
    .write_half(write_half),
    .next_write_half(next_write_half),
    .next_write_open(next_write_open),
    .burst_start(burst_start),
    .read_issue(read_issue),
    .read_slot(read_slot),
    .read_group(read_group),
    .read_quad(read_quad)
  );

  // the tile's row count enters the table in the cycle after it leaves the
  // queue, from the bank address register, long before its first read
  row_table u_rows (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(desc_credit),
    .write_half(write_half),
    .write_slot(write_slot),
    .write_last_row(tile_last_row),
    .read_half(read_half),
    .read_slot(read_slot),
    .read_last_row(read_last_row)
  );

  assign read_half = ~write_half;
  assign write_rotation = write_row[1:0];

  bank_address u_address (
    .clk(clk),
    .reset_n(reset_n),
    .write_half(write_half),
    .write_enable(take),
    .write_slot(write_slot),
    .write_row(write_row),
    .read_enable(read_issue),
    .read_slot(read_slot),
    .read_group(read_group),
    .read_quad(read_quad),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr)
  );

endmodule
