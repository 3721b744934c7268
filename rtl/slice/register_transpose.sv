module register_transpose (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             fill_valid,
  input  logic             fill_buffer,
  input  logic [1:0]       fill_quad,
  input  logic [15:0]      fill_row_valid,
  input  logic [3:0][63:0] fill_data,
  output logic             beat_valid,
  output logic [255:0]     beat_data
);

  logic [63:0]           buffer_row [2][16];
  logic [3:0]            beat_phase_q;
  logic [15:0][1:0][3:0] select_q;
  logic                  group_filled;

  // two buffers of 16 rows by one group, taken by alternate groups. Four
  // reads fill one while the other gives its four beats.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
      logic             quad_clk;
      logic [3:0][63:0] quad_q;

      clock_gate u_quad_gate (
        .clk(clk),
        .enable(fill_valid & (fill_buffer == 1'(buffer)) & (fill_quad == 2'(quad))),
        .test_enable(scan_en),
        .gated_clk(quad_clk)
      );

      always_ff @(posedge quad_clk) begin
        quad_q <= fill_data;
      end

      for (genvar row = 0; row < 4; row++) begin : g_row
        assign buffer_row[buffer][4 * quad + row] = quad_q[row];
      end
    end
  end

  // beat sequencer
  // the last read of a group starts its four beats, which end exactly when
  // the next group can be complete
  assign group_filled = fill_valid & (fill_quad == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_phase_q <= 4'b0000;
    end else if (group_filled) begin
      beat_phase_q <= 4'b0001;
    end else begin
      beat_phase_q <= {beat_phase_q[2:0], 1'b0};
    end
  end

  // output selects
  // each row has its own one-hot select of buffer and element, cleared for
  // rows past the tile's valid count. The mask then costs no logic level.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (group_filled) begin
          select_q[row][buffer] <= {3'b000, fill_row_valid[row] & (fill_buffer == 1'(buffer))};
        end else begin
          select_q[row][buffer] <= {select_q[row][buffer][2:0], 1'b0};
        end
      end
    end
  end

  always_comb begin
    beat_data = '0;
    for (int row = 0; row < 16; row++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int element = 0; element < 4; element++) begin
          beat_data[16 * row +: 16] = beat_data[16 * row +: 16] | ({16{select_q[row][buffer][element]}} & buffer_row[buffer][row][16 * element +: 16]);
        end
      end
    end
  end

  assign beat_valid = |beat_phase_q;

endmodule
