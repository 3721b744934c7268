`timescale 1ns / 1ps

module top_traffic #(
  parameter int Lanes = 8
) (
  input  logic                 clk,
  input  logic                 enable,
  output logic [Lanes-1:0]     ingress_valid,
  output logic [256*Lanes-1:0] ingress_data,
  output logic [24*Lanes-1:0]  ingress_side,
  input  logic [Lanes-1:0]     ingress_ready,
  input  logic [Lanes-1:0]     egress_valid,
  output logic [Lanes-1:0]     egress_credit,
  input  logic                 mask_valid,
  output logic                 mask_credit,
  output logic                 reg_req,
  output logic                 reg_write,
  output logic [15:0]          reg_addr,
  output logic [31:0]          reg_wdata,
  input  logic                 reg_ack,
  input  logic [31:0]          reg_rdata,
  output logic                 batch_start,
  output logic                 done,
  output logic                 refused
);

  typedef int length_list_t[$];

  logic [23:0] beat_side [$];
  int position [Lanes];
  int egress_beats [Lanes];
  int mask_beats;
  logic [31:0] read_value;

  initial begin
    ingress_valid = '0;
    ingress_data = '0;
    ingress_side = '0;
    egress_credit = '0;
    mask_credit = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    batch_start = 0;
    done = 0;
    refused = 0;
    mask_beats = 0;
    foreach (position[lane]) position[lane] = 0;
    foreach (egress_beats[lane]) egress_beats[lane] = 0;
  end

  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] result);
    @(negedge clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(negedge clk); while (reg_ack !== 1'b1);
    result = reg_rdata;
    reg_req = 0;
  endtask

  // consumers return a credit in the cycle after each beat
  always @(posedge clk) begin
    for (int lane = 0; lane < Lanes; lane++) begin
      egress_credit[lane] <= enable && egress_valid[lane] === 1'b1;
      if (egress_valid[lane] === 1'b1) egress_beats[lane]++;
    end
    mask_credit <= enable && mask_valid === 1'b1;
    if (mask_valid === 1'b1) mask_beats++;
  end

  // every lane carries the same tokens, each with data of its own
  always @(posedge clk) begin
    for (int lane = 0; lane < Lanes; lane++) begin
      int next;
      next = position[lane];
      if (ingress_valid[lane] && ingress_ready[lane] === 1'b1) next++;
      position[lane] = next;
      ingress_valid[lane] <= enable && next < beat_side.size();
      ingress_side[24*lane +: 24] <= next < beat_side.size() ? beat_side[next] : '0;
      ingress_data[256*lane +: 256] <= {8{32'(lane * 65536 + next)}};
    end
  end

  task automatic run_batch(input length_list_t lengths, input int passes);
    logic [23:0] batch_side [$];
    int tiles;
    int masks;

    tiles = 0;
    masks = 0;
    for (int pass = 0; pass < passes; pass++) begin
      for (int segment = 0; segment < lengths.size(); segment++) begin
        int count;
        count = (lengths[segment] + 15) / 16;
        tiles += 2 * count;
        masks += count * count;
        for (int operand = 0; operand < 2; operand++) begin
          for (int token = 0; token < lengths[segment]; token++) begin
            batch_side.push_back({token == lengths[segment] - 1, 1'(operand), 5'(pass), 11'(token), 6'(segment)});
          end
        end
      end
    end

    // table, batch size and start
    begin
      int offset;
      offset = 0;
      foreach (lengths[segment]) begin
        register_access(1, 16'h0400 + 16'(4 * segment), {3'b000, 17'(offset), 12'(lengths[segment])}, read_value);
        offset += lengths[segment];
      end
    end
    register_access(1, 16'h000C, {18'd0, 6'(passes), 1'b0, 7'(lengths.size())}, read_value);
    foreach (egress_beats[lane]) egress_beats[lane] = 0;
    mask_beats = 0;
    batch_start = 1;
    register_access(1, 16'h0000, 32'd1, read_value);
    batch_start = 0;

    // sources offer nothing of a batch before it is started
    foreach (batch_side[beat]) beat_side.push_back(batch_side[beat]);

    // drained when every tile and mask has left and both walkers are idle
    forever begin
      bit drained;
      register_access(0, 16'h0004, 32'd0, read_value);
      drained = read_value[1:0] == 2'b00 && mask_beats == masks;
      foreach (egress_beats[lane]) if (egress_beats[lane] != 16 * tiles) drained = 0;
      if (drained) break;
    end
    register_access(0, 16'h0008, 32'd0, read_value);
    if (read_value !== 32'd0) refused = 1;
  endtask

  // two short batches, each drained before the next one starts
  initial begin
    wait (enable === 1'b1);
    run_batch('{20, 5}, 1);
    run_batch('{3, 40, 17}, 2);
    done = 1;
  end

endmodule
