module transposer_slice_tb;

  import transposer_model_pkg::*;
  import transposer_tb_pkg::*;

  real period_ns = 0.833;
  string test = "workload";
  int unsigned seed = 1;
  int corrupt_expected = -1;
  int unsigned cycle_limit = 200000;

  logic clk = 0;
  logic rst_n = 0;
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
  logic scan_en = 0;
  logic [3:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  transposer_model model;
  random_source rng;
  random_source jitter;
  lane_source source;
  credit_sink sink;

  int unsigned failures = 0;
  int unsigned cycle = 0;

  // reset episode: edges since the first edge that sampled rst_n low, and since it was sampled high again
  bit in_reset = 0;
  bit reset_seen = 0;
  int reset_edge = -1;
  int release_edge = -1;

  // descriptor sender, playing the top
  int desc_credits = 0;
  bit desc_hold = 0;
  int seq_skip_at = -1;
  int unsigned desc_sent = 0;
  int unsigned desc_returned = 0;
  int unsigned quiet_cycles = 0;
  int latency_from = -1;
  int unsigned latency_checked = 0;

  // ingress source
  bit ingress_hold = 0;
  bit stale_source = 0;
  int pause_after = -1;
  int unsigned gap_percent = 0;
  int corrupt_at = -1;
  logic [23:0] corrupt_mask = '0;
  int unsigned beats_accepted = 0;
  bit measuring = 0;
  int unsigned measured_beats = 0;
  int unsigned first_beat_cycle = 0;
  int unsigned last_beat_cycle = 0;

  // operand buffer
  int unsigned credit_delay_percent = 0;
  bit credit_in_last_reset_cycle = 0;
  bit credit_after_reset = 0;
  int unsigned egress_beats = 0;
  int unsigned quiet_edges_checked = 0;
  int unsigned tiles_beats = 0;

  function void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function void partners_reset();
    model.reset();
    source.clear();

    // a source that ignores reset keeps the beat it offers
    if (stale_source && ingress_valid) begin
      source.data.push_back(ingress_data);
      source.side.push_back(ingress_side);
    end

    sink.reset();
    desc_credits = DescriptorCredits;
    desc_sent = 0;
    desc_returned = 0;
    latency_from = -1;
    beats_accepted = 0;
    corrupt_at = -1;
    seq_skip_at = -1;
    tiles_beats = 0;
  endfunction

  // clock
  initial begin
    int unsigned high_ps;
    int unsigned low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps * 1ps) clk = 1;
      #(low_ps * 1ps) clk = 0;
    end
  end

  // one cycle of every partner
  always @(posedge clk) begin : step_cycle
    string reason;
    bit offer;
    bit held;
    descriptor_t d;
    beat_t seen;

    cycle++;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_seen = 1;
        reset_edge = 0;
        release_edge = -1;
        partners_reset();
      end else
        reset_edge++;
    end else if (in_reset) begin
      in_reset = 0;
      release_edge = 0;
      reset_edge++;
    end else if (reset_seen && release_edge < 1000000) begin
      release_edge++;
      reset_edge++;
    end

    // every port is quiet from the second edge of reset to the first cycle after it
    if (reset_seen && reset_edge >= 2 && (in_reset || release_edge <= 1)) begin
      quiet_edges_checked++;
      if (ingress_ready !== 1'b0)
        fail($sformatf("ingress_ready is %b in reset", ingress_ready));
      if (egress_valid !== 1'b0)
        fail($sformatf("egress_valid is %b in reset", egress_valid));
      if (desc_credit !== 1'b0)
        fail($sformatf("desc_credit is %b in reset", desc_credit));
    end

    if (!in_reset && reset_seen && release_edge >= 1) begin
      if ($isunknown({ingress_ready, egress_valid, desc_credit, error}))
        fail($sformatf("unknown control output: ready %b valid %b credit %b error %b", ingress_ready, egress_valid, desc_credit, error));

      // ingress
      if (ingress_valid && ingress_ready) begin
        model.ingress(0, ingress_data, ingress_side);
        source.pop();
        beats_accepted++;
        if (measuring) begin
          if (measured_beats == 0)
            first_beat_cycle = cycle;
          last_beat_cycle = cycle;
          measured_beats++;
        end
      end

      // egress
      if (egress_valid) begin
        egress_beats++;
        tiles_beats++;
        seen = egress_data;
        if (!sink.receive())
          fail("egress beat sent with the operand buffer full");
        if (egress_beats == corrupt_expected)
          seen[0] = !seen[0];
        if (!model.egress(0, seen, reason))
          fail(reason);
      end

      // descriptor credits
      if (desc_credit) begin
        desc_returned++;
        desc_credits++;
        if (desc_credits > DescriptorCredits)
          fail("descriptor credit beyond the 8 held by the slice");
        if (latency_from >= 0) begin
          latency_checked++;
          latency_from = -1;
        end
      end
      if (latency_from >= 0 && cycle > latency_from + 4) begin
        fail($sformatf("descriptor sent to an idle slice in cycle %0d has not left its queue", latency_from + 1));
        latency_from = -1;
      end

      if (error === 1'b1 && !model.slice_error[0])
        fail("error is set with no cause");
    end

    if (desc_sent == desc_returned && tiles_beats == 16 * desc_sent)
      quiet_cycles++;
    else
      quiet_cycles = 0;

    // drive the next cycle
    if (in_reset) begin
      if (!stale_source)
        ingress_valid <= 0;
      desc_valid <= 0;
      egress_credit <= credit_in_last_reset_cycle;
      credit_in_last_reset_cycle = 0;
    end else begin
      held = ingress_valid && !ingress_ready;
      if (!held) begin
        offer = source.size() > 0 && !ingress_hold && !(pause_after >= 0 && beats_accepted >= pause_after);
        if (gap_percent > 0 && jitter.below(100) < gap_percent)
          offer = 0;
        ingress_valid <= offer;
        if (offer) begin
          ingress_data <= source.data[0];
          ingress_side <= (beats_accepted == corrupt_at) ? source.side[0] ^ corrupt_mask : source.side[0];
        end
      end

      desc_valid <= 0;
      if (desc_credits > 0 && model.descriptors.size() > 0 && !desc_hold) begin
        d = model.descriptors.pop_front();
        if (desc_sent == seq_skip_at) begin
          d.seq = (d.seq + 1) % 128;
          model.slice_error[0] = 1;
        end
        if (quiet_cycles >= 8)
          latency_from = cycle;
        desc_valid <= 1;
        desc_data <= pack_descriptor(d);
        desc_sent++;
        desc_credits--;
      end

      if (release_edge == 0 && credit_after_reset) begin
        egress_credit <= 1;
        credit_after_reset = 0;
        model.slice_error[0] = 1;
      end else if (sink.extra) begin
        egress_credit <= sink.pulse();
        model.slice_error[0] = 1;
      end else if (credit_delay_percent > 0 && jitter.below(100) < credit_delay_percent)
        egress_credit <= 0;
      else
        egress_credit <= sink.pulse();
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles, %s", cycle, model.outstanding()));
      finish_run();
    end
  end

  // sequences

  task automatic step(int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic finish_run();
    if (!model.idle())
      fail({"scoreboard not empty: ", model.outstanding()});
    if (source.size() > 0)
      fail($sformatf("%0d ingress beats never taken", source.size()));
    if (model.descriptors.size() > 0)
      fail($sformatf("%0d descriptors never sent", model.descriptors.size()));
    $display("descriptor latency checked on %0d descriptors, %0d edges checked quiet in reset", latency_checked,
             quiet_edges_checked);
    if (failures > 0)
      $display("BENCH FAIL: %0d checks failed", failures);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic begin_batch(int unsigned lengths[$], int unsigned passes = 1);
    model.batch_segments = lengths.size();
    model.batch_passes = passes;
    foreach (lengths[s])
      model.seg_length[s] = lengths[s];
    model.start_batch();
    source.append_batch(lengths, passes, rng);
  endtask

  task automatic wait_idle(string what, int unsigned limit = 60000);
    int unsigned waited;
    waited = 0;
    while (!(model.idle() && source.size() == 0 && model.descriptors.size() == 0 && desc_sent == desc_returned)) begin
      step(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not finish: %s, descriptors unsent %0d, credits out %0d", what, model.outstanding(),
                       model.descriptors.size(), desc_sent - desc_returned));
        finish_run();
      end
    end
    step(4);
  endtask

  // every described tile sent, beats with no tile left waiting
  task automatic wait_tiles(string what, int unsigned limit = 60000);
    int unsigned waited;
    waited = 0;
    while (model.tiles_left(0) > 0 || model.descriptors.size() > 0 || desc_sent != desc_returned) begin
      step(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not finish: %s", what, model.outstanding()));
        finish_run();
      end
    end
    step(4);
  endtask

  task automatic check_error(string what);
    $display("cycle %0d: %s: error %b", cycle, what, error);
    if (error !== model.slice_error[0])
      fail($sformatf("%s: error is %b, expected %b", what, error, model.slice_error[0]));
  endtask

  // rst_n is sampled low on exactly the given number of edges
  task automatic assert_reset();
    @(negedge clk);
    rst_n = 0;
    step(1);
  endtask

  task automatic release_reset(int unsigned cycles);
    step(cycles - 1);
    rst_n = 1;
    step(2);
  endtask

  function automatic void random_lengths(ref int unsigned lengths[$], input int unsigned count, int unsigned low, int unsigned high);
    lengths.delete();
    repeat (count)
      lengths.push_back(rng.range(low, high));
  endfunction

  task automatic run_workload();
    int unsigned lengths[$];
    real rate;

    measuring = 1;
    random_lengths(lengths, 20, 1, 512);
    $display("batch 0 lengths %s", join_lengths(lengths));
    begin_batch(lengths);
    random_lengths(lengths, 20, 1, 512);
    $display("batch 1 lengths %s", join_lengths(lengths));
    begin_batch(lengths);
    wait_idle("workload", 100000);
    measuring = 0;
    check_error("workload");

    rate = real'(measured_beats) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("accepted %0d beats in cycles %0d to %0d", measured_beats, first_beat_cycle, last_beat_cycle);
    $display("FIGURE beats_per_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", cycle);
    if (rate < 0.94)
      $display("beats_per_cycle %0.4f is below the specified 0.94", rate);
  endtask

  task automatic run_resets();
    int unsigned lengths[$];

    // mid-traffic, then a descriptor and a beat in the first cycle after reset
    random_lengths(lengths, 6, 1, 200);
    begin_batch(lengths);
    step(700);
    assert_reset();
    begin_batch('{20});
    release_reset(4);
    wait_idle("batch started in the first cycle after reset");
    check_error("after reset");

    // reset while the operand buffer is full
    sink.hold = 1;
    random_lengths(lengths, 4, 100, 300);
    begin_batch(lengths);
    step(400);
    if (sink.fill != CreditDepth)
      fail($sformatf("operand buffer holds %0d beats before reset, expected 16", sink.fill));
    assert_reset();
    release_reset(4);
    random_lengths(lengths, 4, 1, 100);
    begin_batch(lengths);
    wait_idle("batch after reset with a full operand buffer");
    check_error("after reset with a full operand buffer");

    // credit in the last reset cycle is ignored
    random_lengths(lengths, 3, 1, 100);
    begin_batch(lengths);
    step(150);
    assert_reset();
    step(2);
    credit_in_last_reset_cycle = 1;
    step(1);
    rst_n = 1;
    step(20);
    check_error("credit in the last reset cycle");
    begin_batch('{33});
    wait_idle("batch after a credit in reset");
    check_error("batch after a credit in reset");

    // credit in the first cycle after reset is counted, so it is one too many
    assert_reset();
    credit_after_reset = 1;
    release_reset(4);
    step(20);
    check_error("credit in the first cycle after reset");
    begin_batch('{17, 5});
    wait_idle("batch after a credit in the first cycle");
    check_error("batch after a credit in the first cycle");

    // reset alone clears the sticky error
    assert_reset();
    release_reset(4);
    check_error("reset clears the error");
    begin_batch('{48});
    wait_idle("last batch");
    check_error("last batch");
  endtask

  task automatic run_shapes();
    int unsigned lengths[$];

    begin_batch('{1});
    wait_idle("length 1");
    begin_batch('{2048});
    wait_idle("length 2048");

    random_lengths(lengths, 64, 1, 24);
    begin_batch(lengths);
    wait_idle("64 segments");

    begin_batch('{16, 17, 15, 32, 1, 31, 33, 2, 48});
    wait_idle("back-to-back segments");

    // 20 tiles, then the next batch at once
    begin_batch('{80, 80});
    begin_batch('{1, 300});
    begin_batch('{16}, 3);
    wait_idle("batches back to back");

    // a close on slot 15 and on the batch end in the same tile
    begin_batch('{16 * 8});
    wait_idle("batch ending on slot 15");

    // every pass number, and segment 63 in a later pass
    begin_batch('{1, 33}, 32);
    wait_idle("32 passes");
    random_lengths(lengths, 64, 1, 3);
    begin_batch(lengths, 2);
    wait_idle("64 segments in 2 passes");
    check_error("shapes");
  endtask

  task automatic run_flow();
    int unsigned lengths[$];
    int unsigned returned_before;
    int unsigned lead_batches[8] = '{0, 1, 0, 1, 0, 1, 2, 1};
    int unsigned lead_length[8] = '{0, 80, 0, 17, 0, 33, 17, 49};
    int unsigned last_length[8] = '{130, 130, 150, 130, 170, 130, 130, 130};

    // egress credits held for a long time
    sink.hold = 1;
    begin_batch('{600});
    step(2000);
    if (sink.peak > CreditDepth)
      fail("operand buffer overflowed while credits were held");
    if (beats_accepted > 32 * TileRows + 3)
      fail($sformatf("%0d beats taken with egress credits held, more than both halves and the input buffers hold", beats_accepted));
    sink.hold = 0;
    wait_idle("credits held");

    // full descriptor queue
    ingress_hold = 1;
    returned_before = desc_returned;
    begin_batch('{200, 280});
    step(300);
    if (desc_returned - returned_before != 1)
      fail($sformatf("%0d descriptors left the queue with no ingress, expected 1", desc_returned - returned_before));
    if (desc_credits != 0)
      fail($sformatf("descriptor queue not full: %0d credits held", desc_credits));
    ingress_hold = 0;
    wait_idle("full descriptor queue");

    // lane paused after one tile
    pause_after = beats_accepted + 16;
    begin_batch('{100, 40});
    step(1500);
    pause_after = -1;
    wait_idle("paused lane");

    // random gaps on both streams
    gap_percent = 30;
    credit_delay_percent = 40;
    random_lengths(lengths, 10, 1, 200);
    begin_batch(lengths);
    wait_idle("random gaps");
    gap_percent = 0;
    credit_delay_percent = 0;
    check_error("flow control");

    // one credit too many, then no more than 16 beats outstanding
    sink.extra = 1;
    step(10);
    check_error("extra egress credit");
    sink.hold = 1;
    begin_batch('{64});
    step(300);
    if (sink.fill != CreditDepth)
      fail($sformatf("%0d beats outstanding after an extra credit, expected 16", sink.fill));
    sink.hold = 0;
    wait_idle("after an extra credit");
    check_error("after an extra credit");

    // descriptor queue drained on each entry
    // only the first descriptor of a batch bypasses the queue, so the leading
    // batches set the entry on which it runs empty. The last batch ends in
    // half 1 while the next entry still holds a half 0 descriptor.
    for (int entry = 0; entry < 8; entry++) begin
      assert_reset();
      release_reset(4);
      repeat (lead_batches[entry]) begin
        lengths = '{lead_length[entry]};
        begin_batch(lengths);
        wait_idle($sformatf("batch before the drain on entry %0d", entry));
      end
      lengths = '{last_length[entry]};
      begin_batch(lengths);
      wait_idle($sformatf("queue drained on entry %0d", entry));
      check_error($sformatf("queue drained on entry %0d", entry));
    end
  endtask

  task automatic run_errors();
    int unsigned field;
    logic [23:0] masks[6];

    masks[0] = 24'h00_0001;
    masks[1] = 24'h00_0040;
    masks[2] = 24'h02_0000;
    masks[3] = 24'h40_0000;
    masks[4] = 24'h80_0000;
    masks[5] = 24'h80_0000;

    for (field = 0; field < 6; field++) begin
      assert_reset();
      release_reset(4);
      begin_batch('{40, 21});
      corrupt_mask = masks[field];
      corrupt_at = (field == 5) ? 39 : 20;
      wait_idle($sformatf("sideband case %0d", field));
      if (!model.slice_error[0])
        fail($sformatf("sideband case %0d: corruption did not make a mismatch", field));
      check_error($sformatf("sideband case %0d", field));
    end

    // descriptor out of sequence
    assert_reset();
    release_reset(4);
    seq_skip_at = 3;
    begin_batch('{40, 21});
    wait_idle("descriptor out of sequence");
    check_error("descriptor out of sequence");

    // a source that is not reset offers its old beat as the first of the next batch
    assert_reset();
    release_reset(4);
    sink.hold = 1;
    begin_batch('{600});
    step(700);
    if (!(ingress_valid && !ingress_ready))
      fail("stale beat case: ingress is not stalled with a beat offered before reset");
    stale_source = 1;
    assert_reset();
    release_reset(4);
    stale_source = 0;
    if (beats_accepted + source.size() != 1)
      fail($sformatf("stale beat case: %0d beats kept by the source, expected 1", beats_accepted + source.size()));
    begin_batch('{40, 21});
    wait_tiles("batch after a stale beat");
    if (!model.slice_error[0])
      fail("stale beat case: the old beat agrees with the first row of the batch");
    check_error("stale beat after reset");

    // the beat left over has no tile, and only a reset removes it
    assert_reset();
    release_reset(4);
    check_error("reset after the stale beat");
    begin_batch('{5});
    wait_idle("batch after the stale beat");
    check_error("batch after the stale beat");
  endtask

  task automatic run_swap();
    int unsigned singles[$];
    int unsigned before_last_tile;

    // two batches of two one-row tiles leave the credit counter at 4, one group of the transpose
    sink.budget = 52;
    begin_batch('{1});
    begin_batch('{1});

    // old tile: half 0, slot 0, one valid row
    begin_batch('{1});

    // eight one-token segments fill half 1, then a full tile waits for half 0
    singles = '{1, 1, 1, 1, 1, 1, 1, 1};
    begin_batch(singles);
    begin_batch('{16});
    before_last_tile = 2 + 2 + 2 + 16;

    step(300);
    if (egress_beats <= 64 || egress_beats >= 80)
      fail($sformatf("%0d egress beats while credits are held, expected the old tile to have begun", egress_beats));
    if (desc_returned > before_last_tile)
      fail($sformatf("%0d descriptors left the queue while half 0 is still read, at most %0d expected", desc_returned,
                     before_last_tile));
    sink.budget = -1;
    wait_idle("swap case");
    check_error("swap case");

    // the scoreboard compares every beat, so the old tile's 16 are among them
    if (egress_beats != 16 * (before_last_tile + 2))
      fail($sformatf("%0d egress beats compared in the swap case, expected %0d", egress_beats, 16 * (before_last_tile + 2)));
  endtask

  // seeded mix of batch shapes, stalls on both streams and a reset in mid-traffic
  task automatic run_random();
    int unsigned lengths[$];

    for (int batch = 0; batch < 12; batch++) begin
      gap_percent = rng.below(4) * 15;
      credit_delay_percent = rng.below(4) * 20;
      if (rng.below(4) == 0) begin
        random_lengths(lengths, rng.range(1, 3), 1, 40);
        begin_batch(lengths, rng.range(4, 32));
      end else begin
        random_lengths(lengths, rng.range(1, 12), 1, rng.below(2) ? 48 : 400);
        begin_batch(lengths, rng.range(1, 3));
      end
      if (batch == 5) begin
        step(rng.range(50, 600));
        assert_reset();
        release_reset(4);
      end else if (rng.below(2))
        wait_idle($sformatf("random batch %0d", batch));
    end
    wait_idle("random batches");
    check_error("random batches");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt_beat=%d", corrupt_expected));
    model = new(1, 0);
    rng = new(seed);
    jitter = new(seed + 1000);
    source = new();
    sink = new();
    partners_reset();

    // power-on reset
    rst_n = 0;
    step(8);
    rst_n = 1;
    step(3);

    case (test)
      "workload": run_workload();
      "resets": run_resets();
      "shapes": run_shapes();
      "flow": run_flow();
      "errors": run_errors();
      "swap": run_swap();
      "random": run_random();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
