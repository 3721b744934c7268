module tile_mapper #(
    parameter int NUM_SLICES = 8
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  start,
    input  logic [6:0]            segments,
    input  logic [5:0]            passes,
    input  logic [63:0][11:0]     lengths,
    input  logic [63:0][16:0]     starts,
    input  logic [NUM_SLICES-1:0] desc_credit,
    output logic                  desc_valid,
    output logic [39:0]           desc_data,
    output logic                  busy,
    output logic                  credit_error,
    output logic                  table_gap
);

    logic                  head_valid;
    logic [5:0]            head_segment;
    logic [4:0]            head_pass;
    logic [6:0]            head_last_tile;
    logic [4:0]            head_last_rows;
    logic                  head_batch_last;
    logic                  read_valid;
    logic [5:0]            read_segment;
    logic [4:0]            read_pass;
    logic [11:0]           read_length;
    logic                  pop;

    logic                  current_valid;
    logic [5:0]            segment;
    logic [4:0]            pass;
    logic [6:0]            last_tile;
    logic [4:0]            last_rows;
    logic                  batch_last;
    logic                  operand;
    logic [6:0]            tile;
    logic                  tile_last;
    logic                  half;
    logic [3:0]            slot;
    logic [6:0]            sequence_number;

    logic [NUM_SLICES-1:0] credit_available;
    logic [NUM_SLICES-1:0] credit_dropped;
    logic                  credit_ready;
    logic                  issue;
    logic                  segment_done;
    logic                  first;
    logic                  batch_end;
    logic                  close;
    logic [4:0]            rows;

    segment_fetcher u_fetcher (
        .clk(clk),
        .reset_n(reset_n),
        .start(start),
        .segments(segments),
        .passes(passes),
        .lengths(lengths),
        .pop(pop),
        .head_valid(head_valid),
        .head_segment(head_segment),
        .head_pass(head_pass),
        .head_last_tile(head_last_tile),
        .head_last_rows(head_last_rows),
        .head_batch_last(head_batch_last),
        .read_valid(read_valid),
        .read_segment(read_segment),
        .read_pass(read_pass),
        .read_length(read_length)
    );

    table_gap_check u_gap_check (
        .clk(clk),
        .reset_n(reset_n),
        .read_valid(read_valid),
        .read_segment(read_segment),
        .read_pass(read_pass),
        .read_length(read_length),
        .starts(starts),
        .table_gap(table_gap)
    );

    // descriptor credits
    for (genvar lane = 0; lane < NUM_SLICES; lane++) begin : gen_credit
        logic [3:0] count;
        logic [3:0] count_next;
        logic       at_limit;

        assign at_limit = (count == 4'd8);
        assign credit_dropped[lane] = desc_credit[lane] && at_limit;
        assign count_next = count + 4'(desc_credit[lane] && !at_limit) - 4'(issue);
        assign credit_available[lane] = (count_next != 4'd0);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                count <= 4'd8;
            end else begin
                count <= count_next;
            end
        end
    end

    assign credit_error = |credit_dropped;

    // a registered flag that every count is above zero keeps the counter
    // compare off the path of the walk
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            credit_ready <= 1'b1;
        end else begin
            credit_ready <= &credit_available;
        end
    end

    // walk
    assign issue = current_valid && credit_ready;
    assign segment_done = issue && tile_last && operand;
    assign pop = head_valid && (!current_valid || segment_done);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            current_valid <= 1'b0;
        end else if (pop) begin
            current_valid <= 1'b1;
        end else if (segment_done) begin
            current_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            segment <= head_segment;
            pass <= head_pass;
            last_tile <= head_last_tile;
            last_rows <= head_last_rows;
            batch_last <= head_batch_last;
            operand <= 1'b0;
            tile <= '0;
            tile_last <= (head_last_tile == 7'd0);
        end else if (issue) begin
            if (tile_last) begin
                operand <= 1'b1;
                tile <= '0;
                tile_last <= (last_tile == 7'd0);
            end else begin
                tile <= tile + 7'd1;
                tile_last <= (tile + 7'd1 == last_tile);
            end
        end
    end

    // descriptor fields
    assign first = (tile == 7'd0);
    assign batch_end = tile_last && operand && batch_last;
    assign close = (slot == 4'd15) || batch_end;
    assign rows = tile_last ? last_rows : 5'd16;

    // write pointer and sequence, kept from batch to batch
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            half <= 1'b0;
            slot <= '0;
            sequence_number <= '0;
        end else if (issue) begin
            half <= half ^ close;
            slot <= close ? 4'd0 : slot + 4'd1;
            sequence_number <= sequence_number + 7'd1;
        end
    end

    // output register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            desc_valid <= 1'b0;
        end else begin
            desc_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        desc_data <= {sequence_number, batch_end, close, tile_last, first, slot, half, rows, tile, segment, pass, operand};
    end

    // busy until the last descriptor has stood in the output register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (desc_valid && desc_data[32]) begin
            busy <= 1'b0;
        end
    end

endmodule
