`timescale 1ns / 1ps

module four_state_top_tb;

  localparam int Lanes = 8;
  localparam int CycleLimit = 20000;

  // the top resets its flops on edges R0 to R3 after rst_n rises
  localparam int LastResetEdge = 3;

  logic clk = 0;
  logic rst_n = 1;
  logic enable = 0;
  logic [Lanes-1:0] ingress_valid;
  logic [256*Lanes-1:0] ingress_data;
  logic [24*Lanes-1:0] ingress_side;
  logic [Lanes-1:0] ingress_ready;
  logic [Lanes-1:0] egress_valid;
  logic [256*Lanes-1:0] egress_data;
  logic [Lanes-1:0] egress_credit;
  logic mask_valid;
  logic [255:0] mask_data;
  logic [31:0] mask_tag;
  logic mask_credit;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [4*Lanes+3:0] scan_out;
  logic batch_start;
  logic done;
  logic refused;

  ragged_transposer #(
    .NUM_SLICES(Lanes)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .ingress_side(ingress_side),
    .ingress_ready(ingress_ready),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_credit(egress_credit),
    .mask_valid(mask_valid),
    .mask_data(mask_data),
    .mask_tag(mask_tag),
    .mask_credit(mask_credit),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  top_traffic #(
    .Lanes(Lanes)
  ) traffic (
    .clk(clk),
    .enable(enable),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .ingress_side(ingress_side),
    .ingress_ready(ingress_ready),
    .egress_valid(egress_valid),
    .egress_credit(egress_credit),
    .mask_valid(mask_valid),
    .mask_credit(mask_credit),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .batch_start(batch_start),
    .done(done),
    .refused(refused)
  );

  // 1.2 GHz
  always begin
    #0.417 clk = 1;
    #0.416 clk = 0;
  end

  int unsigned unknown = 0;
  int unsigned checked = 0;
  int unsigned beats = 0;
  int unsigned masks = 0;

  task automatic report(string name, int index);
    unknown++;
    if (unknown <= 10) $display("cycle %0d: %s[%0d] is unknown", checked, name, index);
  endtask

  initial begin
    // three cycles from an unknown state, then rst_n low for the minimum of
    // four cycles
    repeat (3) @(negedge clk);
    rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (1 + LastResetEdge) @(negedge clk);
    enable = 1;

    while (!done && checked < CycleLimit) begin
      foreach (ingress_ready[lane]) if ($isunknown(ingress_ready[lane])) report("ingress_ready", lane);
      foreach (egress_valid[lane]) begin
        if ($isunknown(egress_valid[lane])) report("egress_valid", lane);
        else if (egress_valid[lane] && $isunknown(egress_data[256*lane +: 256])) report("egress_data", lane);
        if (egress_valid[lane] === 1'b1) beats++;
      end
      if ($isunknown(mask_valid)) report("mask_valid", 0);
      else if (mask_valid && $isunknown({mask_tag, mask_data})) report("mask_data", 0);
      if (mask_valid === 1'b1) masks++;
      if ($isunknown(reg_ack)) report("reg_ack", 0);
      else if (reg_ack && $isunknown(reg_rdata)) report("reg_rdata", 0);
      foreach (scan_out[chain]) if ($isunknown(scan_out[chain])) report("scan_out", chain);
      checked++;
      @(negedge clk);
    end

    if (unknown != 0) begin
      $display("four-state ragged_transposer: %0d unknown outputs in %0d cycles after reset, FAIL", unknown, checked);
      $error("unknown outputs after reset");
    end else if (!done) begin
      $display("four-state ragged_transposer: FAIL, traffic did not finish in %0d cycles", CycleLimit);
      $error("traffic stalled");
    end else if (refused) begin
      $display("four-state ragged_transposer: FAIL, the block flagged an error on the traffic");
      $error("error register set");
    end else begin
      $display("four-state ragged_transposer: 0 unknown outputs in %0d cycles after reset (%0d egress beats, %0d masks), PASS",
               checked, beats, masks);
    end
    $finish;
  end

endmodule
