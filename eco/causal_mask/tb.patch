--- a/tb/top/ragged_transposer_tb.sv
+++ b/tb/top/ragged_transposer_tb.sv
@@ -146,6 +146,7 @@
   int unsigned mask_idle_at_change = 0;
   bit mask_after_segment_end = 0;
   bit mask_batch_open = 0;
+  longint unsigned mask_ones[TableEntries] = '{default: 0};
 
   function void fail(string message);
     failures++;
@@ -419,6 +420,7 @@
         end else
           mask_batch_open = 1;
         mask_after_segment_end = mask_tag[25];
+        mask_ones[mask_tag[10:5]] += $countones(mask_data);
       end else if (mask_measuring && mask_batch_open && model.masks.size() > 0 && available >= 4) begin
         mask_idle_cycles++;
         if (mask_after_segment_end)
@@ -588,14 +590,19 @@
     $display("cycle %0d: ERROR reads %h", cycle, data);
   endtask
 
-  task automatic program_table(int unsigned lengths[$], int unsigned passes, int unsigned first_start = 0);
+  function automatic logic [31:0] batch_word(int unsigned segments, int unsigned passes, bit causal = 0);
+    return {15'd0, causal, 2'd0, 6'(passes), 1'b0, 7'(segments)};
+  endfunction
+
+  task automatic program_table(int unsigned lengths[$], int unsigned passes, int unsigned first_start = 0,
+                               bit causal = 0);
     int unsigned start;
     start = first_start;
     foreach (lengths[s]) begin
       void'(post(1, AddrSegment + 16'(4 * s), {3'd0, 17'(start), 12'(lengths[s])}));
       start += lengths[s];
     end
-    void'(post(1, AddrBatch, {18'd0, 6'(passes), 1'b0, 7'(lengths.size())}));
+    void'(post(1, AddrBatch, batch_word(lengths.size(), passes, causal)));
     wait_queue();
   endtask
 
@@ -1293,6 +1300,215 @@
     check_errors();
   endtask
 
+  // causal option
+
+  // mask bits set per segment and pass, from the rule alone: L * L, or L (L + 1) / 2 with CAUSAL set
+  task automatic check_mask_ones(int unsigned lengths[$], int unsigned passes, bit causal, string what);
+    longint unsigned expected;
+    foreach (lengths[s]) begin
+      expected = causal ? longint'(lengths[s]) * (lengths[s] + 1) / 2 : longint'(lengths[s]) * lengths[s];
+      expected *= passes;
+      if (mask_ones[s] != expected)
+        fail($sformatf("%s: segment %0d of %0d tokens has %0d mask bits set over %0d passes, expected %0d", what, s,
+                       lengths[s], mask_ones[s], passes, expected));
+    end
+  endtask
+
+  task automatic run_causal_batch(int unsigned lengths[$], int unsigned passes, bit causal, string what);
+    program_table(lengths, passes, rng.range(0, 100000), causal);
+    mask_ones = '{default: 0};
+    start_batch();
+    wait_batch(what);
+    check_mask_ones(lengths, passes, causal, what);
+  endtask
+
+  // every tile pair of the edge lengths, with and without the option
+  task automatic run_causal_pairs();
+    int unsigned lengths[$] = '{1, 15, 16, 17, 2048, 31, 32, 33};
+
+    run_causal_batch(lengths, 1, 1, "causal pairs");
+    run_causal_batch(lengths, 1, 0, "pairs without the causal option");
+    check_errors();
+  endtask
+
+  task automatic run_causal_random();
+    int unsigned lengths[$];
+    int unsigned passes;
+    real rate;
+    real lowest;
+
+    passes = passes_for(24, num_slices);
+    random_lengths(lengths, 6, 1, 512);
+    $display("lengths %s, %0d passes on %0d slices, causal", join_lengths(lengths), passes, num_slices);
+    program_table(lengths, passes, rng.range(0, 5000), 1);
+    mask_ones = '{default: 0};
+    measuring = 1;
+    mask_measuring = 1;
+    start_batch();
+    wait_batch("causal workload", 150000);
+    measuring = 0;
+    mask_measuring = 0;
+    check_mask_ones(lengths, passes, 1, "causal workload");
+
+    lowest = 2.0;
+    for (int l = 0; l < num_slices; l++) begin
+      rate = real'(measured_beats[l]) / real'(last_beat_cycle[l] - first_beat_cycle[l] + 1);
+      if (rate < lowest)
+        lowest = rate;
+    end
+    $display("FIGURE causal_beats_per_cycle %0.4f", lowest);
+    $display("FIGURE causal_mask_idle_cycles %0d", mask_idle_cycles);
+    if (mask_idle_at_change > 0)
+      fail($sformatf("mask stream idle for %0d cycles at a segment or pass change", mask_idle_at_change));
+
+    // short segments in several passes, with stalls on every stream
+    gap_percent = 20;
+    credit_delay_percent = 40;
+    random_lengths(lengths, rng.range(3, 8), 1, 48);
+    run_causal_batch(lengths, rng.range(2, 5), 1, "causal batch with stalls");
+    gap_percent = 0;
+    credit_delay_percent = 0;
+    check_errors();
+  endtask
+
+  // BATCH writes that meet a busy walker: CAUSAL flipped alone, then with other fields in range
+  task automatic causal_writes_while_busy();
+    logic [31:0] kept;
+    kept = model.read_register(AddrBatch);
+    void'(post(1, AddrBatch, kept ^ 32'h0001_0000));
+    void'(post(0, AddrBatch));
+    void'(post(0, AddrError));
+    void'(post(1, AddrError, 32'h0000_0100));
+    void'(post(1, AddrBatch, batch_word(2, 3, !kept[16])));
+    void'(post(0, AddrBatch));
+    void'(post(0, AddrError));
+    void'(post(1, AddrError, 32'h0000_0100));
+    wait_queue();
+  endtask
+
+  task automatic run_causal_refused();
+    logic [31:0] value;
+    logic [31:0] written[6] = '{32'h0001_0101, 32'hFFFE_C101, 32'h0001_2040, 32'h0000_2040, 32'hFFFF_C181,
+                                32'h0002_0305};
+    logic [31:0] expected[6] = '{32'h0001_0101, 32'h0000_0101, 32'h0001_2040, 32'h0000_2040, 32'h0001_0101,
+                                 32'h0000_0305};
+    int unsigned out_of_range[5][2] = '{'{0, 5}, '{65, 1}, '{1, 0}, '{2, 33}, '{127, 63}};
+    int unsigned lengths[$] = '{64, 33, 48, 17, 40, 64};
+
+    // read-back, unlisted bits ignored
+    reg_read_wait(AddrBatch, value);
+    foreach (written[i]) begin
+      reg_write_wait(AddrBatch, written[i]);
+      reg_read_wait(AddrBatch, value);
+      if (value !== expected[i])
+        fail($sformatf("BATCH reads %h after a write of %h, expected %h", value, written[i], expected[i]));
+    end
+
+    for (int causal = 1; causal >= 0; causal--) begin
+      // a field out of range refuses the whole write, and the next START keeps CAUSAL
+      program_table('{40, 17, 33}, 2, rng.range(0, 100000), causal[0]);
+      foreach (out_of_range[i]) begin
+        void'(post(1, AddrBatch, batch_word(out_of_range[i][0], out_of_range[i][1], !causal[0])));
+        void'(post(0, AddrBatch));
+        void'(post(0, AddrError));
+        void'(post(1, AddrError, 32'h0000_0100));
+      end
+      wait_queue();
+      mask_ones = '{default: 0};
+      start_batch();
+      wait_batch("batch after refused writes");
+      check_mask_ones('{40, 17, 33}, 2, causal[0], "batch after refused writes");
+
+      // mapper and mask generator busy, then the mapper alone: ingress held on every lane
+      program_table(lengths, 1, rng.range(0, 100000), causal[0]);
+      mask_ones = '{default: 0};
+      ingress_hold = '1;
+      mapper_held = 1;
+      mask_sink.hold = 1;
+      start_batch();
+      while (mask_sink.fill < CreditDepth)
+        step(1);
+      read_status(value);
+      if (value[1:0] !== 2'b11)
+        fail($sformatf("STATUS busy bits %b with ingress and masks held, expected 11", value[1:0]));
+      causal_writes_while_busy();
+      mask_sink.hold = 0;
+      while (mask_end < 0)
+        step(1);
+      read_status(value);
+      if (value[1:0] !== 2'b01)
+        fail($sformatf("STATUS busy bits %b with ingress held after the last mask, expected 01", value[1:0]));
+      causal_writes_while_busy();
+      ingress_hold = '0;
+      mapper_held = 0;
+      wait_batch("causal writes while the mapper is busy");
+      check_mask_ones(lengths, 1, causal[0], "causal writes while the mapper is busy");
+
+      // mask generator alone busy: masks held until the last egress beat
+      program_table('{100}, 1, rng.range(0, 100000), causal[0]);
+      mask_ones = '{default: 0};
+      mask_sink.hold = 1;
+      start_batch();
+      while (egress_end < 0)
+        step(1);
+      read_status(value);
+      if (value[1:0] !== 2'b10)
+        fail($sformatf("STATUS busy bits %b with masks held after the last descriptor, expected 10", value[1:0]));
+      causal_writes_while_busy();
+      mask_sink.hold = 0;
+      wait_batch("causal writes while the mask generator is busy");
+      check_mask_ones('{100}, 1, causal[0], "causal writes while the mask generator is busy");
+
+      // the refused writes left CAUSAL for the next START
+      mask_ones = '{default: 0};
+      start_batch();
+      wait_batch("batch after causal writes while busy");
+      check_mask_ones('{100}, 1, causal[0], "batch after causal writes while busy");
+    end
+    check_errors();
+  endtask
+
+  // reset during a causal batch, a BATCH read in the first cycle after it, then a batch with only the table written
+  task automatic causal_reset_case(string what, real phase);
+    logic [31:0] value;
+    int unsigned id;
+
+    assert_reset(phase);
+    step(1);
+    id = post(0, AddrBatch);
+    release_reset(4);
+    wait_reset_done();
+    wait_request(id, value);
+    if (value !== 32'h0000_0101)
+      fail($sformatf("%s: BATCH reads %h in the first cycle after reset, expected 00000101", what, value));
+
+    void'(post(1, AddrSegment, {3'd0, 17'd0, 12'd40}));
+    wait_queue();
+    mask_ones = '{default: 0};
+    start_batch();
+    wait_batch(what);
+    check_mask_ones('{40}, 1, 0, what);
+    check_errors();
+  endtask
+
+  task automatic run_causal_reset();
+    // both walkers busy, masks and ingress moving
+    program_table('{100, 40}, 2, rng.range(0, 100000), 1);
+    start_batch();
+    step(60);
+    causal_reset_case("first batch after a reset with both walkers busy", 0.3);
+
+    // mask generator alone busy
+    program_table('{100, 40}, 1, rng.range(0, 100000), 1);
+    mask_sink.hold = 1;
+    start_batch();
+    while (egress_end < 0)
+      step(1);
+    causal_reset_case("first batch after a reset with the mask generator busy", 0.7);
+
+    run_causal_batch('{33, 17}, 1, 1, "causal batch after the resets");
+  endtask
+
   initial begin
     logic [31:0] value;
 
@@ -1327,6 +1543,10 @@
       "registers": run_registers();
       "errors": run_errors();
       "random": run_random();
+      "causal_pairs": run_causal_pairs();
+      "causal_random": run_causal_random();
+      "causal_refused": run_causal_refused();
+      "causal_reset": run_causal_reset();
       default: fail({"unknown test ", test});
     endcase
     wait_queue();
