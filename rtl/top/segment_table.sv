module segment_table (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,
    input  logic              write_enable,
    input  logic [5:0]        index,
    input  logic [28:0]       write_data,
    output logic [28:0]       read_value,
    output logic [63:0][11:0] lengths,
    output logic [63:0][16:0] starts
);

    for (genvar entry = 0; entry < 64; entry++) begin : gen_entry
        logic        enable;
        logic        gated_clk;
        logic [11:0] length;
        logic [16:0] start;

        // the gate opens in reset as well, to load the reset value
        assign enable = (write_enable && (index == 6'(entry))) || !reset_n;

        clock_gate u_clock_gate (
            .clk(clk),
            .enable(enable),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (!reset_n) begin
                length <= 12'd1;
                start <= '0;
            end else begin
                length <= write_data[11:0];
                start <= write_data[28:12];
            end
        end

        assign lengths[entry] = length;
        assign starts[entry] = start;
    end

    assign read_value = {starts[index], lengths[index]};

endmodule
