--- a/rtl/spd_coherence.sv
+++ b/rtl/spd_coherence.sv
@@ -2,12 +2,14 @@
 
 module spd_coherence (
     input  logic               clk,
+    input  logic               free_clk,
     input  logic               rst_n,
     input  logic               abort,
     input  logic               start,
     input  logic [15:0]        fraction,
     input  logic [12:0]        threshold,
     input  logic [31:0]        floor_level,
+    input  logic [7:0]         band,
     input  logic [3:0]         index,
     input  logic [12:0]        frames,
     output logic               busy,
@@ -44,6 +46,7 @@
     logic [31:0] amag;
     logic [47:0] product;
     logic        pass;
+    logic        band_pass;
     logic        slot_free;
     logic        stall;
     logic        issue;
@@ -66,6 +69,13 @@
         end
     endfunction
 
+    // Distance from the zoom centre: bins 129 to 255 lie below it, and bin 128 counts as 128 away
+    function automatic logic in_band(input logic [7:0] bin, input logic [7:0] limit);
+        logic [7:0] distance;
+        distance = bin[7] ? 8'(-bin) : bin;
+        return distance <= limit;
+    endfunction
+
     // Decide the bin at the end of the pipeline
     assign product = {mul_im, 16'd0} + {16'd0, mul_re};
     assign pass = valid[6] & (msum[5] > floor_level) & (count[5] >= threshold) & ({amag, 16'd0} >= product);
@@ -105,10 +115,29 @@
             if (next_bin[8] & drained) begin
                 running <= 1'b0;
             end
-            valid <= {valid[5:1], issue};
+            valid <= {valid[5] & band_pass, valid[4:1], issue};
+        end
+    end
+
+    // Test each bin against the band a stage ahead, on the free-running clock. The test is built from spare
+    // flops on the ungated tree; the engine clock runs in every cycle of the coherence test, so the bins
+    // advance with it.
+    always_ff @(posedge free_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            band_pass <= 1'b0;
+        end else begin
+            band_pass <= in_band(bin[4], band);
         end
     end
 
+    // Check that the early test is that of the bin in the fifth stage
+    band_pass_follows_bin: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+        valid[5] |-> band_pass == in_band(bin[5], band));
+
+    // Check that no bin outside the band reaches the compare
+    band_masks_bin: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+        valid[6] |-> in_band(bin[6], band));
+
     always_ff @(posedge clk) begin
         bin[1] <= next_bin[7:0];
         for (int i = 2; i <= 6; i++) begin
