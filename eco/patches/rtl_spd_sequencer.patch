--- a/rtl/spd_sequencer.sv
+++ b/rtl/spd_sequencer.sv
@@ -16,6 +16,7 @@
     input  logic [15:0]       fraction,
     input  logic [12:0]       threshold,
     input  logic [31:0]       floor,
+    input  logic [7:0]        band,
     input  logic [16*32-1:0]  offset_table,
     input  logic [LANES-1:0]  lane_done,
     input  logic              records_empty,
@@ -29,6 +30,7 @@
     output logic [15:0]       set_fraction,
     output logic [12:0]       set_threshold,
     output logic [31:0]       set_floor,
+    output logic [7:0]        set_band,
     output logic              busy,
     output logic [3:0]        step,
     output logic              done_set,
@@ -148,6 +150,15 @@
         end
     end
 
+    // Band limit on a plain enable, loaded at the same edge as the gated settings
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            set_band <= 8'd128;
+        end else if (latch_enable) begin
+            set_band <= band;
+        end
+    end
+
     for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_settings
         logic [5:0] index;
 
