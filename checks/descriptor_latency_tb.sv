`timescale 1ns / 1ps

module descriptor_latency_tb;

  localparam int Lanes = 8;
  localparam int Batches = 2;
  localparam int CycleLimit = 20000;
  localparam int Specified = 4;
  localparam int Limit = 5;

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
  logic mask_credit;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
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
    .mask_data(),
    .mask_tag(),
    .mask_credit(mask_credit),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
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

  always begin
    #0.417 clk = 1;
    #0.416 clk = 0;
  end

  int cycle = 0;
  always @(posedge clk) cycle++;

  // the first descriptor of each batch, from the tile mapper's output
  // register to each slice's bank address register (the aligner's tile
  // register, loaded on the edge on which leave is high). Every batch starts
  // after the one before has drained, so it finds every queue empty.
  int batch = -1;
  int mapper_cycle [Batches];
  int latency [Batches][Lanes];
  bit queue_empty [Batches][Lanes];

  initial begin
    foreach (latency[b, lane]) latency[b][lane] = -1;
    foreach (mapper_cycle[b]) mapper_cycle[b] = -1;
  end

  always @(posedge batch_start) begin
    batch++;
  end

  always @(negedge clk) begin
    if (batch >= 0 && batch < Batches && mapper_cycle[batch] < 0 && dut.u_tile_mapper.desc_valid === 1'b1) begin
      mapper_cycle[batch] = cycle;
    end
  end

  for (genvar lane = 0; lane < Lanes; lane++) begin : g_probe
    always @(negedge clk) begin
      if (batch >= 0 && batch < Batches && mapper_cycle[batch] >= 0 && latency[batch][lane] < 0
          && dut.gen_slice[lane].u_slice.u_control.u_aligner.leave === 1'b1) begin
        latency[batch][lane] = cycle + 1 - mapper_cycle[batch] + 1;
        queue_empty[batch][lane] = dut.gen_slice[lane].u_slice.u_control.u_queue.queue_empty_q === 1'b1;
      end
    end
  end

  initial begin
    int worst;
    int farthest;
    bit failed;

    repeat (3) @(negedge clk);
    rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
    enable = 1;
    while (!done && cycle < CycleLimit) @(negedge clk);

    // the east column is farthest from the mapper
    worst = 0;
    farthest = 0;
    failed = !done || refused;
    for (int b = 0; b < Batches; b++) begin
      string line;
      line = $sformatf("batch %0d:", b);
      for (int lane = 0; lane < Lanes; lane++) begin
        line = {line, $sformatf(" %0d", latency[b][lane])};
        if (latency[b][lane] < 0 || !queue_empty[b][lane]) failed = 1;
        if (latency[b][lane] > worst) worst = latency[b][lane];
        if (lane % (Lanes / 2) == Lanes / 2 - 1 && latency[b][lane] > farthest) farthest = latency[b][lane];
      end
      $display("%s", line);
    end
    if (!done) $display("traffic did not finish in %0d cycles", CycleLimit);
    if (refused) $display("the block flagged an error on the traffic");
    if (worst > Specified) failed = 1;
    $display("descriptor latency: %0d cycles to the farthest slices (lanes %0d and %0d), %0d at most over %0d slices, specified %0d, limit %0d, %s",
             farthest, Lanes / 2 - 1, Lanes - 1, worst, Lanes, Specified, Limit, failed ? "FAIL" : "PASS");
    if (failed) $error("descriptor latency");
    $finish;
  end

endmodule
