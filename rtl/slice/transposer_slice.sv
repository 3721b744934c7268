module transposer_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ingress_valid,
  input  logic [255:0] ingress_data,
  input  logic [23:0]  ingress_side,
  output logic         ingress_ready,
  output logic         egress_valid,
  output logic [255:0] egress_data,
  input  logic         egress_credit,
  input  logic         desc_valid,
  input  logic [39:0]  desc_data,
  output logic         desc_credit,
  output logic         error,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                  reset_n_q;
  logic                  head_valid;
  logic [255:0]          head_data;
  logic [23:0]           head_side;
  logic                  take;
  logic [1:0]            write_rotation;
  logic [23:0]           expected_side;
  logic                  sequence_error;
  logic                  credit_ready;
  logic                  credit_error;
  logic                  burst_start;
  logic                  read_issue;
  logic                  read_half;
  logic [1:0]            read_group;
  logic [1:0]            read_quad;
  logic [3:0]            read_last_row;
  logic [1:0][3:0]       bank_ce;
  logic [1:0][3:0]       bank_we;
  logic [1:0][3:0][7:0]  bank_addr;
  logic [3:0][63:0]      write_data;
  logic [1:0][3:0][63:0] bank_rdata;
  logic                  fill_valid;
  logic                  fill_buffer;
  logic [1:0]            fill_quad;
  logic [3:0]            fill_last_row;
  logic [3:0][63:0]      fill_data;
  logic [15:0]           fill_row_valid;
  logic                  beat_valid;
  logic [255:0]          beat_data;

  // slice reset register
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = 4'b0000;

  ingress_buffer u_ingress (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .ingress_side(ingress_side),
    .ingress_ready(ingress_ready),
    .take(take),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_side(head_side)
  );

  bank_controller u_control (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .sequence_error(sequence_error),
    .beat_valid(head_valid),
    .take(take),
    .write_rotation(write_rotation),
    .expected_side(expected_side),
    .credit_ready(credit_ready),
    .burst_start(burst_start),
    .read_issue(read_issue),
    .read_half(read_half),
    .read_group(read_group),
    .read_quad(read_quad),
    .read_last_row(read_last_row),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr)
  );

  sideband_check u_check (
    .clk(clk),
    .reset_n(reset_n_q),
    .take(take),
    .head_side(head_side),
    .expected_side(expected_side),
    .sequence_error(sequence_error),
    .credit_error(credit_error),
    .error(error)
  );

  write_rotator u_write (
    .clk(clk),
    .scan_en(scan_en),
    .take(take),
    .rotation(write_rotation),
    .head_data(head_data),
    .write_data(write_data)
  );

  slice_banks u_banks (
    .clk(clk),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .write_data(write_data),
    .bank_rdata(bank_rdata)
  );

  read_rotator u_read (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .read_issue(read_issue),
    .read_half(read_half),
    .read_group(read_group),
    .read_quad(read_quad),
    .read_last_row(read_last_row),
    .bank_rdata(bank_rdata),
    .fill_valid(fill_valid),
    .fill_buffer(fill_buffer),
    .fill_quad(fill_quad),
    .fill_last_row(fill_last_row),
    .fill_data(fill_data)
  );

  mask_fill u_mask (
    .last_row(fill_last_row),
    .row_valid(fill_row_valid)
  );

  register_transpose u_transpose (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_buffer(fill_buffer),
    .fill_quad(fill_quad),
    .fill_row_valid(fill_row_valid),
    .fill_data(fill_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  egress_port u_egress (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_credit(egress_credit),
    .burst_start(burst_start),
    .credit_ready(credit_ready),
    .credit_error(credit_error)
  );

endmodule
