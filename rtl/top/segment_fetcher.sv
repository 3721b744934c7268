module segment_fetcher (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              start,
    input  logic [6:0]        segments,
    input  logic [5:0]        passes,
    input  logic [63:0][11:0] lengths,
    input  logic              pop,
    output logic              head_valid,
    output logic [5:0]        head_segment,
    output logic [4:0]        head_pass,
    output logic [6:0]        head_last_tile,
    output logic [4:0]        head_last_rows,
    output logic              head_batch_last,
    output logic              read_valid,
    output logic [5:0]        read_segment,
    output logic [4:0]        read_pass,
    output logic [11:0]       read_length
);

    logic            walking;
    logic [5:0]      walk_segment;
    logic [4:0]      walk_pass;
    logic            last_segment;
    logic            last_pass;
    logic            launch;
    logic [2:0]      reserved;
    logic            read_batch_last;
    logic [10:0]     length_minus_one;
    logic [6:0]      last_tile;
    logic [4:0]      last_rows;
    logic [2:0]      write_pointer;
    logic [2:0]      read_pointer;
    logic [3:0][23:0] entries;

    // walk order
    assign last_segment = ({1'b0, walk_segment} == segments - 7'd1);
    assign last_pass = ({1'b0, walk_pass} == passes - 6'd1);

    // an entry is held from launch to pop for at least three cycles, so one
    // segment per cycle takes three entries. A fourth keeps the pointers binary.
    assign launch = walking && (reserved != 3'd4);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            walking <= 1'b0;
        end else if (start) begin
            walking <= 1'b1;
        end else if (launch && last_segment && last_pass) begin
            walking <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            walk_segment <= '0;
            walk_pass <= '0;
        end else if (launch) begin
            if (last_segment) begin
                walk_segment <= '0;
                walk_pass <= walk_pass + 5'd1;
            end else begin
                walk_segment <= walk_segment + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + 3'(launch) - 3'(pop);
        end
    end

    // table read
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= launch;
        end
    end

    always_ff @(posedge clk) begin
        read_segment <= walk_segment;
        read_pass <= walk_pass;
        read_batch_last <= last_segment && last_pass;
        read_length <= lengths[walk_segment];
    end

    // tile shape, with lengths of 1 to 2,048
    assign length_minus_one = 11'(read_length - 12'd1);
    assign last_tile = length_minus_one[10:4];
    assign last_rows = {1'b0, length_minus_one[3:0]} + 5'd1;

    // queue
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            write_pointer <= write_pointer + 3'(read_valid);
            read_pointer <= read_pointer + 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            entries[write_pointer[1:0]] <= {read_batch_last, last_rows, last_tile, read_pass, read_segment};
        end
    end

    assign head_valid = (write_pointer != read_pointer);
    assign {head_batch_last, head_last_rows, head_last_tile, head_pass, head_segment} = entries[read_pointer[1:0]];

endmodule
