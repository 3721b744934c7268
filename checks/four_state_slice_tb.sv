`timescale 1ns / 1ps

module four_state_slice_tb;

  localparam int CycleLimit = 20000;

  // the slice registers rst_n once, so R0 is its last reset edge
  localparam int LastResetEdge = 0;

  logic clk = 0;
  logic rst_n = 1;
  logic enable = 0;
  logic ingress_valid = 0;
  logic [255:0] ingress_data = '0;
  logic [23:0] ingress_side = '0;
  logic ingress_ready;
  logic egress_valid;
  logic [255:0] egress_data;
  logic egress_credit = 0;
  logic desc_valid = 0;
  logic [39:0] desc_data = '0;
  logic desc_credit;
  logic error;
  logic [3:0] scan_out;

  transposer_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .ingress_side(ingress_side),
    .ingress_ready(ingress_ready),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_credit(egress_credit),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .error(error),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out)
  );

  always begin
    #0.417 clk = 1;
    #0.416 clk = 0;
  end

  // tiles of two batches, {20, 5} tokens in one pass and {3, 40, 17} in two,
  // with half, slot and close as the tile mapper assigns them
  logic [39:0] descriptors [$];
  logic [23:0] beat_side [$];

  task automatic add_batch(input int lengths[$], input int passes, inout bit half, inout int slot);
    int total;
    int issued;
    total = 0;
    foreach (lengths[segment]) total += 2 * passes * ((lengths[segment] + 15) / 16);
    issued = 0;
    for (int pass = 0; pass < passes; pass++) begin
      foreach (lengths[segment]) begin
        int count;
        count = (lengths[segment] + 15) / 16;
        for (int operand = 0; operand < 2; operand++) begin
          for (int tile = 0; tile < count; tile++) begin
            int rows;
            bit close;
            rows = lengths[segment] - 16 * tile < 16 ? lengths[segment] - 16 * tile : 16;
            issued++;
            close = slot == 15 || issued == total;
            descriptors.push_back({7'(descriptors.size()), issued == total, close, tile == count - 1,
                                   tile == 0, 4'(slot), half, 5'(rows), 7'(tile), 6'(segment),
                                   5'(pass), 1'(operand)});
            for (int row = 0; row < rows; row++) begin
              beat_side.push_back({tile == count - 1 && row == rows - 1, 1'(operand), 5'(pass),
                                   11'(16 * tile + row), 6'(segment)});
            end
            if (close) begin
              half = !half;
              slot = 0;
            end else begin
              slot++;
            end
          end
        end
      end
    end
  endtask

  int descriptor_index = 0;
  int credits = 8;
  int beat_index = 0;

  always @(posedge clk) begin
    int next;
    credits += desc_credit === 1'b1;
    if (enable && credits > 0 && descriptor_index < descriptors.size()) begin
      desc_valid <= 1;
      desc_data <= descriptors[descriptor_index];
      descriptor_index++;
      credits--;
    end else begin
      desc_valid <= 0;
    end

    next = beat_index;
    if (ingress_valid && ingress_ready === 1'b1) next++;
    beat_index = next;
    ingress_valid <= enable && next < beat_side.size();
    ingress_side <= next < beat_side.size() ? beat_side[next] : '0;
    ingress_data <= {8{32'(next)}};

    egress_credit <= enable && egress_valid === 1'b1;
  end

  int unsigned unknown = 0;
  int unsigned checked = 0;
  int unsigned beats = 0;

  task automatic report(string name, int index);
    unknown++;
    if (unknown <= 10) $display("cycle %0d: %s[%0d] is unknown", checked, name, index);
  endtask

  initial begin
    bit half;
    int slot;
    half = 0;
    slot = 0;
    add_batch('{20, 5}, 1, half, slot);
    add_batch('{3, 40, 17}, 2, half, slot);

    // three cycles from an unknown state, then rst_n low for four cycles
    repeat (3) @(negedge clk);
    rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (1 + LastResetEdge) @(negedge clk);
    enable = 1;

    while (beats < 16 * descriptors.size() && checked < CycleLimit) begin
      if ($isunknown(ingress_ready)) report("ingress_ready", 0);
      if ($isunknown(egress_valid)) report("egress_valid", 0);
      else if (egress_valid && $isunknown(egress_data)) report("egress_data", 0);
      if ($isunknown(desc_credit)) report("desc_credit", 0);
      if ($isunknown(error)) report("error", 0);
      foreach (scan_out[chain]) if ($isunknown(scan_out[chain])) report("scan_out", chain);
      if (egress_valid === 1'b1) beats++;
      checked++;
      @(negedge clk);
    end

    if (unknown != 0) begin
      $display("four-state transposer_slice: %0d unknown outputs in %0d cycles after reset, FAIL", unknown, checked);
      $error("unknown outputs after reset");
    end else if (beats < 16 * descriptors.size()) begin
      $display("four-state transposer_slice: FAIL, traffic did not finish in %0d cycles", CycleLimit);
      $error("traffic stalled");
    end else if (error !== 1'b0) begin
      $display("four-state transposer_slice: FAIL, the slice flagged an error on the traffic");
      $error("slice error set");
    end else begin
      $display("four-state transposer_slice: 0 unknown outputs in %0d cycles after reset (%0d egress beats), PASS",
               checked, beats);
    end
    $finish;
  end

endmodule
