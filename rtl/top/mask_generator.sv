module mask_generator (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              start,
    input  logic [6:0]        segments,
    input  logic [5:0]        passes,
    input  logic [63:0][11:0] lengths,
    input  logic              mask_credit,
    output logic              mask_valid,
    output logic [255:0]      mask_data,
    output logic [31:0]       mask_tag,
    output logic              busy,
    output logic              credit_error
);

    logic         head_valid;
    logic [5:0]   head_segment;
    logic [4:0]   head_pass;
    logic [6:0]   head_last_tile;
    logic [4:0]   head_last_rows;
    logic         head_batch_last;
    logic [15:0]  head_row_valid;
    logic         pop;

    logic         current_valid;
    logic [5:0]   segment;
    logic [4:0]   pass;
    logic [6:0]   last_tile;
    logic [15:0]  last_row_valid;
    logic         batch_last;
    logic [6:0]   query_tile;
    logic [6:0]   key_tile;
    logic         query_last;
    logic         key_last;
    logic [4:0]   sequence_number;

    logic         credit_pulse;
    logic [4:0]   credits;
    logic [4:0]   credits_next;
    logic         credit_ready;
    logic         at_limit;
    logic         issue;
    logic         segment_last;
    logic         segment_done;
    logic         batch_end;
    logic [15:0]  query_rows;
    logic [15:0]  key_rows;
    logic [255:0] mask;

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
        .read_valid(),
        .read_segment(),
        .read_pass(),
        .read_length()
    );

    // mask credits, taken at the pin
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            credit_pulse <= 1'b0;
        end else begin
            credit_pulse <= mask_credit;
        end
    end

    assign at_limit = (credits == 5'd16);
    assign credit_error = credit_pulse && at_limit;
    assign credits_next = credits + 5'(credit_pulse && !at_limit) - 5'(issue);

    // a registered flag that the count is above zero keeps the compare off
    // the path of the walk
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            credits <= 5'd16;
            credit_ready <= 1'b1;
        end else begin
            credits <= credits_next;
            credit_ready <= (credits_next != 5'd0);
        end
    end

    // walk
    assign issue = current_valid && credit_ready;
    assign segment_last = query_last && key_last;
    assign segment_done = issue && segment_last;
    assign batch_end = segment_last && batch_last;
    assign pop = head_valid && (!current_valid || segment_done);

    always_comb begin
        for (int row = 0; row < 16; row++) begin
            head_row_valid[row] = (5'(row) < head_last_rows);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            current_valid <= 1'b0;
        end else if (pop) begin
            current_valid <= 1'b1;
        end else if (segment_done) begin
            current_valid <= 1'b0;
        end
    end

    // the walk state feeds the output registers directly, so it is reset
    // to keep mask_data and mask_tag known from the end of reset
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            segment <= '0;
            pass <= '0;
            last_tile <= '0;
            last_row_valid <= '0;
            batch_last <= 1'b0;
            query_tile <= '0;
            key_tile <= '0;
            query_last <= 1'b0;
            key_last <= 1'b0;
        end else if (pop) begin
            segment <= head_segment;
            pass <= head_pass;
            last_tile <= head_last_tile;
            last_row_valid <= head_row_valid;
            batch_last <= head_batch_last;
            query_tile <= '0;
            key_tile <= '0;
            query_last <= (head_last_tile == 7'd0);
            key_last <= (head_last_tile == 7'd0);
        end else if (issue) begin
            if (key_last) begin
                key_tile <= '0;
                key_last <= 1'b0;
                query_tile <= query_tile + 7'd1;
                query_last <= (query_tile + 7'd1 == last_tile);
            end else begin
                key_tile <= key_tile + 7'd1;
                key_last <= (key_tile + 7'd1 == last_tile);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sequence_number <= '0;
        end else if (issue) begin
            sequence_number <= sequence_number + 5'd1;
        end
    end

    // mask terms
    assign query_rows = last_row_valid | {16{!query_last}};
    assign key_rows = last_row_valid | {16{!key_last}};

    always_comb begin
        for (int row = 0; row < 16; row++) begin
            for (int column = 0; column < 16; column++) begin
                mask[16 * row + column] = query_rows[row] && key_rows[column];
            end
        end
    end

    // output registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            mask_valid <= 1'b0;
            mask_data <= '0;
            mask_tag <= '0;
        end else begin
            mask_valid <= issue;
            mask_data <= mask;
            mask_tag <= {sequence_number, batch_end, segment_last, key_tile, query_tile, segment, pass};
        end
    end

    // busy until the last mask has been sent
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (mask_valid && mask_tag[26]) begin
            busy <= 1'b0;
        end
    end

endmodule
