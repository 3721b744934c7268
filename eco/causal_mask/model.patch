--- a/model/transposer_model_pkg.sv
+++ b/model/transposer_model_pkg.sv
@@ -113,13 +113,15 @@
     return (streams + lanes - 1) / lanes;
   endfunction
 
-  // bit 16i+j set when query row 16q+i and key row 16k+j are inside the segment
-  function automatic beat_t mask_bits(int unsigned length, int unsigned qtile, int unsigned ktile);
+  // bit 16i+j set when query row 16q+i and key row 16k+j are inside the segment, and with the causal
+  // option only where the key row is at or before the query row
+  function automatic beat_t mask_bits(int unsigned length, int unsigned qtile, int unsigned ktile, bit causal = 0);
     beat_t m;
     m = '0;
     for (int i = 0; i < TileRows; i++)
       for (int j = 0; j < TileRows; j++)
-        m[16 * i + j] = (16 * qtile + i < length) && (16 * ktile + j < length);
+        m[16 * i + j] = (16 * qtile + i < length) && (16 * ktile + j < length) &&
+                        (!causal || 16 * ktile + j <= 16 * qtile + i);
     return m;
   endfunction
 
@@ -148,6 +150,7 @@
     int unsigned seg_start[TableEntries];
     int unsigned batch_segments;
     int unsigned batch_passes;
+    bit batch_causal;
     bit [12:8] error_flags;
     bit slice_error[MaxLanes];
 
@@ -186,6 +189,7 @@
       end
       batch_segments = 1;
       batch_passes = 1;
+      batch_causal = 0;
       error_flags = '0;
       write_half = 0;
       write_slot = 0;
@@ -212,7 +216,7 @@
       int unsigned word;
       word = address[15:2];
       if (word == AddrBatch[15:2])
-        return {18'd0, batch_passes[5:0], 1'b0, batch_segments[6:0]};
+        return {15'd0, batch_causal, 2'd0, batch_passes[5:0], 1'b0, batch_segments[6:0]};
       if (word >= AddrSegment[15:2] && word < AddrSegment[15:2] + TableEntries)
         return {3'd0, seg_start[word - AddrSegment[15:2]][16:0], seg_length[word - AddrSegment[15:2]][11:0]};
       if (word == AddrError[15:2])
@@ -249,6 +253,7 @@
         else begin
           batch_segments = data[6:0];
           batch_passes = data[13:8];
+          batch_causal = data[16];
         end
       end else if (word >= AddrSegment[15:2] && word < AddrSegment[15:2] + TableEntries) begin
         if (busy || data[11:0] == 0 || data[11:0] > 2048)
@@ -325,7 +330,7 @@
             for (int k = 0; k < tiles; k++) begin
               mask_t m;
               mask_count++;
-              m.data = mask_bits(seg_length[s], q, k);
+              m.data = mask_bits(seg_length[s], q, k, batch_causal);
               m.tag = pack_mask_tag(p, s, q, k, (q == tiles - 1) && (k == tiles - 1), mask_count == mask_total, mask_seq);
               mask_seq = (mask_seq + 1) % 32;
               masks.push_back(m);
