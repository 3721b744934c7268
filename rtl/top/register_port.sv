module register_port (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        control_write,
    output logic        error_write,
    output logic        batch_write,
    output logic        segment_write,
    output logic [5:0]  segment_index,
    output logic [28:0] write_data,
    input  logic [28:0] status_value,
    input  logic [28:0] error_value,
    input  logic [28:0] batch_value,
    input  logic [28:0] segment_value
);

    logic        request;
    logic        write;
    logic [15:2] address;
    logic        acknowledged;
    logic        execute;
    logic        control_hit;
    logic        status_hit;
    logic        error_hit;
    logic        batch_hit;
    logic        segment_hit;
    logic [28:0] read_value;
    logic [28:0] read_data;

    // pin registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request <= 1'b0;
        end else begin
            request <= reg_req;
        end
    end

    always_ff @(posedge clk) begin
        write <= reg_write;
        address <= reg_addr[15:2];
        write_data <= reg_wdata[28:0];
    end

    // the input register still shows a request in the two cycles after it
    // executes, because the host drops it only once it sees reg_ack, so
    // both of those cycles are masked
    assign execute = request && !reg_ack && !acknowledged;

    // address map
    assign control_hit = (address == 14'h0000);
    assign status_hit = (address == 14'h0001);
    assign error_hit = (address == 14'h0002);
    assign batch_hit = (address == 14'h0003);
    assign segment_hit = (address[15:8] == 8'h04);
    assign segment_index = address[7:2];

    assign control_write = execute && write && control_hit;
    assign error_write = execute && write && error_hit;
    assign batch_write = execute && write && batch_hit;
    assign segment_write = execute && write && segment_hit;

    assign read_value = ({29{status_hit}} & status_value)
                      | ({29{error_hit}} & error_value)
                      | ({29{batch_hit}} & batch_value)
                      | ({29{segment_hit}} & segment_value);

    // acknowledge and read data
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reg_ack <= 1'b0;
            acknowledged <= 1'b0;
            read_data <= '0;
        end else begin
            reg_ack <= execute;
            acknowledged <= reg_ack;
            read_data <= (execute && !write) ? read_value : '0;
        end
    end

    // no register has a bit above 28
    assign reg_rdata = {3'b000, read_data};

endmodule
