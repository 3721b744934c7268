module row_table (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write_enable,
  input  logic       write_half,
  input  logic [3:0] write_slot,
  input  logic [3:0] write_last_row,
  input  logic       read_half,
  input  logic [3:0] read_slot,
  output logic [3:0] read_last_row
);

  logic [3:0]  entry_last_row [32];
  logic [31:0] entry_clk;

  // one entry per half and slot
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_enable & ({write_half, write_slot} == 5'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [3:0] last_row_q;

    always_ff @(posedge entry_clk[entry]) begin
      last_row_q <= write_last_row;
    end

    assign entry_last_row[entry] = last_row_q;
  end

  assign read_last_row = entry_last_row[{read_half, read_slot}];

endmodule
