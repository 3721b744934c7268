module table_gap_check (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              read_valid,
    input  logic [5:0]        read_segment,
    input  logic [4:0]        read_pass,
    input  logic [11:0]       read_length,
    input  logic [63:0][16:0] starts,
    output logic              table_gap
);

    logic        check_valid;
    logic        check_first;
    logic [16:0] check_start;
    logic [11:0] check_length;
    logic [17:0] expected_start;
    logic        mismatch;

    // segments of pass 0 as the mapper reads them
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= read_valid && (read_pass == 5'd0);
        end
    end

    always_ff @(posedge clk) begin
        check_first <= (read_segment == 6'd0);
        check_start <= starts[read_segment];
        check_length <= read_length;
    end

    // compare with the end of the segment before
    assign mismatch = ({1'b0, check_start} != expected_start);

    always_ff @(posedge clk) begin
        if (check_valid) begin
            expected_start <= check_start + 18'(check_length);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            table_gap <= 1'b0;
        end else begin
            table_gap <= check_valid && !check_first && mismatch;
        end
    end

endmodule
