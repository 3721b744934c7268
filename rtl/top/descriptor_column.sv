module descriptor_column (
    input  logic        clk,
    input  logic        synchronized_reset_n,
    input  logic        reset_n,
    output logic        slice_reset_n,
    input  logic        desc_valid,
    input  logic [39:0] desc_data,
    output logic        column_desc_valid,
    output logic [39:0] column_desc_data,
    input  logic [1:0]  slice_desc_credit,
    output logic [1:0]  desc_credit,
    input  logic [1:0]  slice_error,
    output logic [1:0]  error_flag
);

    // reset stage for both slices of the column
    always_ff @(posedge clk) begin
        slice_reset_n <= synchronized_reset_n;
    end

    // descriptor broadcast, credit return and error flags
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            column_desc_valid <= 1'b0;
            desc_credit <= '0;
            error_flag <= '0;
        end else begin
            column_desc_valid <= desc_valid;
            desc_credit <= slice_desc_credit;
            error_flag <= slice_error;
        end
    end

    always_ff @(posedge clk) begin
        column_desc_data <= desc_data;
    end

endmodule
