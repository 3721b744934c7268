--- a/rtl/top/mask_generator.sv
+++ b/rtl/top/mask_generator.sv
@@ -4,6 +4,7 @@
     input  logic              start,
     input  logic [6:0]        segments,
     input  logic [5:0]        passes,
+    input  logic              causal,
     input  logic [63:0][11:0] lengths,
     input  logic              mask_credit,
     output logic              mask_valid,
@@ -46,6 +47,10 @@
     logic [15:0]  query_rows;
     logic [15:0]  key_rows;
     logic [255:0] mask;
+    logic         key_below;
+    logic         key_equal;
+    logic         lower_select;
+    logic         upper_select;
 
     segment_fetcher u_fetcher (
         .clk(clk),
@@ -163,10 +168,18 @@
     assign query_rows = last_row_valid | {16{!query_last}};
     assign key_rows = last_row_valid | {16{!key_last}};
 
+    // causal rule: bits with column <= row pass on the diagonal tile pair,
+    // the others only below it
+    assign key_below = (key_tile < query_tile);
+    assign key_equal = (key_tile == query_tile);
+    assign lower_select = !causal || key_below || key_equal;
+    assign upper_select = !causal || key_below;
+
     always_comb begin
         for (int row = 0; row < 16; row++) begin
             for (int column = 0; column < 16; column++) begin
-                mask[16 * row + column] = query_rows[row] && key_rows[column];
+                mask[16 * row + column] = query_rows[row] && key_rows[column]
+                                       && ((column <= row) ? lower_select : upper_select);
             end
         end
     end
--- a/rtl/top/ragged_transposer.sv
+++ b/rtl/top/ragged_transposer.sv
@@ -45,6 +45,7 @@
     logic                              segment_accept;
     logic [6:0]                        segments;
     logic [5:0]                        passes;
+    logic                              causal;
     logic [63:0][11:0]                 lengths;
     logic [63:0][16:0]                 starts;
 
@@ -108,7 +109,7 @@
         .error_write(error_write),
         .batch_write(batch_write),
         .segment_write(segment_write),
-        .write_data(write_data[13:0]),
+        .write_data(write_data[16:0]),
         .mapper_busy(mapper_busy),
         .mask_busy(mask_busy),
         .slice_error(slice_error),
@@ -119,6 +120,7 @@
         .segment_accept(segment_accept),
         .segments(segments),
         .passes(passes),
+        .causal(causal),
         .status_value(status_value),
         .error_value(error_value),
         .batch_value(batch_value)
@@ -161,6 +163,7 @@
         .start(start),
         .segments(segments),
         .passes(passes),
+        .causal(causal),
         .lengths(lengths),
         .mask_credit(mask_credit),
         .mask_valid(mask_valid),
--- a/rtl/top/status_registers.sv
+++ b/rtl/top/status_registers.sv
@@ -7,7 +7,7 @@
     input  logic                  error_write,
     input  logic                  batch_write,
     input  logic                  segment_write,
-    input  logic [13:0]           write_data,
+    input  logic [16:0]           write_data,
     input  logic                  mapper_busy,
     input  logic                  mask_busy,
     input  logic [NUM_SLICES-1:0] slice_error,
@@ -18,6 +18,7 @@
     output logic                  segment_accept,
     output logic [6:0]            segments,
     output logic [5:0]            passes,
+    output logic                  causal,
     output logic [28:0]           status_value,
     output logic [28:0]           error_value,
     output logic [28:0]           batch_value
@@ -65,6 +66,15 @@
         end
     end
 
+    // causal mask select, held for the whole batch because writes are refused while busy
+    always_ff @(posedge clk) begin
+        if (!reset_n) begin
+            causal <= 1'b0;
+        end else if (batch_accept) begin
+            causal <= write_data[16];
+        end
+    end
+
     // sticky errors, set wins over a clearing write in the same cycle
     assign error_event = {table_gap, desc_credit_error, mask_credit_error, start_refused, write_refused};
     assign error_clear = error_write ? write_data[12:8] : 5'b00000;
@@ -81,6 +91,6 @@
     assign slice_flags = 8'(slice_error);
     assign status_value = {9'd0, 4'(NUM_SLICES), 14'd0, mask_busy, mapper_busy};
     assign error_value = {16'd0, error_flags, slice_flags};
-    assign batch_value = {15'd0, passes, 1'b0, segments};
+    assign batch_value = {12'd0, causal, 2'd0, passes, 1'b0, segments};
 
 endmodule
