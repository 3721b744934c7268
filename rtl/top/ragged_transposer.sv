module ragged_transposer #(
    parameter int NUM_SLICES = 8
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic [NUM_SLICES-1:0]     ingress_valid,
    input  logic [256*NUM_SLICES-1:0] ingress_data,
    input  logic [24*NUM_SLICES-1:0]  ingress_side,
    output logic [NUM_SLICES-1:0]     ingress_ready,
    output logic [NUM_SLICES-1:0]     egress_valid,
    output logic [256*NUM_SLICES-1:0] egress_data,
    input  logic [NUM_SLICES-1:0]     egress_credit,
    output logic                      mask_valid,
    output logic [255:0]              mask_data,
    output logic [31:0]               mask_tag,
    input  logic                      mask_credit,
    input  logic                      reg_req,
    input  logic                      reg_write,
    input  logic [15:0]               reg_addr,
    input  logic [31:0]               reg_wdata,
    output logic                      reg_ack,
    output logic [31:0]               reg_rdata,
    input  logic                      scan_en,
    input  logic [4*NUM_SLICES+3:0]   scan_in,
    output logic [4*NUM_SLICES+3:0]   scan_out
);

    localparam int NUM_COLUMNS = NUM_SLICES / 2;

    logic                              synchronized_reset_n;
    logic                              reset_stage_n;
    logic                              reset_n;

    logic                              control_write;
    logic                              error_write;
    logic                              batch_write;
    logic                              segment_write;
    logic [5:0]                        segment_index;
    logic [28:0]                       write_data;
    logic [28:0]                       status_value;
    logic [28:0]                       error_value;
    logic [28:0]                       batch_value;
    logic [28:0]                       segment_value;
    logic                              start;
    logic                              segment_accept;
    logic [6:0]                        segments;
    logic [5:0]                        passes;
    logic [63:0][11:0]                 lengths;
    logic [63:0][16:0]                 starts;

    logic                              mapper_busy;
    logic                              mask_busy;
    logic                              desc_credit_error;
    logic                              mask_credit_error;
    logic                              table_gap;
    logic                              desc_valid;
    logic [39:0]                       desc_data;
    logic [NUM_SLICES-1:0]             desc_credit;
    logic [NUM_SLICES-1:0]             slice_error;

    logic [NUM_COLUMNS-1:0]            column_reset_n;
    logic [NUM_COLUMNS-1:0]            column_desc_valid;
    logic [NUM_COLUMNS-1:0][39:0]      column_desc_data;
    logic [NUM_SLICES-1:0]             slice_desc_credit;
    logic [NUM_SLICES-1:0]             slice_error_pin;

    // reset
    reset_synchronizer u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .rst_n_sync(synchronized_reset_n)
    );

    // two stages match the column register and the slice's own input stage
    always_ff @(posedge clk) begin
        reset_stage_n <= synchronized_reset_n;
        reset_n <= reset_stage_n;
    end

    // register port
    register_port u_register_port (
        .clk(clk),
        .reset_n(reset_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .control_write(control_write),
        .error_write(error_write),
        .batch_write(batch_write),
        .segment_write(segment_write),
        .segment_index(segment_index),
        .write_data(write_data),
        .status_value(status_value),
        .error_value(error_value),
        .batch_value(batch_value),
        .segment_value(segment_value)
    );

    status_registers #(
        .NUM_SLICES(NUM_SLICES)
    ) u_status (
        .clk(clk),
        .reset_n(reset_n),
        .control_write(control_write),
        .error_write(error_write),
        .batch_write(batch_write),
        .segment_write(segment_write),
        .write_data(write_data[13:0]),
        .mapper_busy(mapper_busy),
        .mask_busy(mask_busy),
        .slice_error(slice_error),
        .mask_credit_error(mask_credit_error),
        .desc_credit_error(desc_credit_error),
        .table_gap(table_gap),
        .start(start),
        .segment_accept(segment_accept),
        .segments(segments),
        .passes(passes),
        .status_value(status_value),
        .error_value(error_value),
        .batch_value(batch_value)
    );

    segment_table u_segment_table (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .write_enable(segment_accept),
        .index(segment_index),
        .write_data(write_data),
        .read_value(segment_value),
        .lengths(lengths),
        .starts(starts)
    );

    // walkers
    tile_mapper #(
        .NUM_SLICES(NUM_SLICES)
    ) u_tile_mapper (
        .clk(clk),
        .reset_n(reset_n),
        .start(start),
        .segments(segments),
        .passes(passes),
        .lengths(lengths),
        .starts(starts),
        .desc_credit(desc_credit),
        .desc_valid(desc_valid),
        .desc_data(desc_data),
        .busy(mapper_busy),
        .credit_error(desc_credit_error),
        .table_gap(table_gap)
    );

    mask_generator u_mask_generator (
        .clk(clk),
        .reset_n(reset_n),
        .start(start),
        .segments(segments),
        .passes(passes),
        .lengths(lengths),
        .mask_credit(mask_credit),
        .mask_valid(mask_valid),
        .mask_data(mask_data),
        .mask_tag(mask_tag),
        .busy(mask_busy),
        .credit_error(mask_credit_error)
    );

    // column registers, lane c in the north row and lane c + NUM_COLUMNS in the south row
    for (genvar column = 0; column < NUM_COLUMNS; column++) begin : gen_column
        descriptor_column u_column (
            .clk(clk),
            .synchronized_reset_n(synchronized_reset_n),
            .reset_n(reset_n),
            .slice_reset_n(column_reset_n[column]),
            .desc_valid(desc_valid),
            .desc_data(desc_data),
            .column_desc_valid(column_desc_valid[column]),
            .column_desc_data(column_desc_data[column]),
            .slice_desc_credit({slice_desc_credit[column + NUM_COLUMNS], slice_desc_credit[column]}),
            .desc_credit({desc_credit[column + NUM_COLUMNS], desc_credit[column]}),
            .slice_error({slice_error_pin[column + NUM_COLUMNS], slice_error_pin[column]}),
            .error_flag({slice_error[column + NUM_COLUMNS], slice_error[column]})
        );
    end

    // slices
    for (genvar lane = 0; lane < NUM_SLICES; lane++) begin : gen_slice
        localparam int COLUMN = lane % NUM_COLUMNS;

        transposer_slice u_slice (
            .clk(clk),
            .rst_n(column_reset_n[COLUMN]),
            .ingress_valid(ingress_valid[lane]),
            .ingress_data(ingress_data[256*lane +: 256]),
            .ingress_side(ingress_side[24*lane +: 24]),
            .ingress_ready(ingress_ready[lane]),
            .egress_valid(egress_valid[lane]),
            .egress_data(egress_data[256*lane +: 256]),
            .egress_credit(egress_credit[lane]),
            .desc_valid(column_desc_valid[COLUMN]),
            .desc_data(column_desc_data[COLUMN]),
            .desc_credit(slice_desc_credit[lane]),
            .error(slice_error_pin[lane]),
            .scan_en(scan_en),
            .scan_in(scan_in[4*lane +: 4]),
            .scan_out(scan_out[4*lane +: 4])
        );
    end

    // the top's own chains are stitched in layout
    assign scan_out[4*NUM_SLICES +: 4] = 4'b0000;

endmodule
