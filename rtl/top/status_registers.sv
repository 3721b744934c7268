module status_registers #(
    parameter int NUM_SLICES = 8
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  control_write,
    input  logic                  error_write,
    input  logic                  batch_write,
    input  logic                  segment_write,
    input  logic [13:0]           write_data,
    input  logic                  mapper_busy,
    input  logic                  mask_busy,
    input  logic [NUM_SLICES-1:0] slice_error,
    input  logic                  mask_credit_error,
    input  logic                  desc_credit_error,
    input  logic                  table_gap,
    output logic                  start,
    output logic                  segment_accept,
    output logic [6:0]            segments,
    output logic [5:0]            passes,
    output logic [28:0]           status_value,
    output logic [28:0]           error_value,
    output logic [28:0]           batch_value
);

    logic        busy;
    logic        start_request;
    logic        start_refused;
    logic        batch_valid;
    logic        batch_accept;
    logic        length_valid;
    logic        write_refused;
    logic [12:8] error_event;
    logic [12:8] error_clear;
    logic [12:8] error_flags;
    logic [7:0]  slice_flags;

    assign busy = mapper_busy || mask_busy;

    // start
    assign start_request = control_write && write_data[0];
    assign start = start_request && !busy;
    assign start_refused = start_request && busy;

    // write checks
    assign batch_valid = (write_data[6:0] != 7'd0)
                      && (write_data[6:0] <= 7'd64)
                      && (write_data[13:8] != 6'd0)
                      && (write_data[13:8] <= 6'd32);
    assign batch_accept = batch_write && batch_valid && !busy;

    assign length_valid = (write_data[11:0] != 12'd0) && (write_data[11:0] <= 12'd2048);
    assign segment_accept = segment_write && length_valid && !busy;

    assign write_refused = (batch_write && !batch_accept) || (segment_write && !segment_accept);

    // batch size
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            segments <= 7'd1;
            passes <= 6'd1;
        end else if (batch_accept) begin
            segments <= write_data[6:0];
            passes <= write_data[13:8];
        end
    end

    // sticky errors, set wins over a clearing write in the same cycle
    assign error_event = {table_gap, desc_credit_error, mask_credit_error, start_refused, write_refused};
    assign error_clear = error_write ? write_data[12:8] : 5'b00000;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            error_flags <= '0;
        end else begin
            error_flags <= (error_flags & ~error_clear) | error_event;
        end
    end

    // read values
    assign slice_flags = 8'(slice_error);
    assign status_value = {9'd0, 4'(NUM_SLICES), 14'd0, mask_busy, mapper_busy};
    assign error_value = {16'd0, error_flags, slice_flags};
    assign batch_value = {15'd0, passes, 1'b0, segments};

endmodule
