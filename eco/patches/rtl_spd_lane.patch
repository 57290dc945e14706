--- a/rtl/spd_lane.sv
+++ b/rtl/spd_lane.sv
@@ -14,6 +14,7 @@
     input  logic [15:0]  set_fraction,
     input  logic [12:0]  set_threshold,
     input  logic [31:0]  set_floor,
+    input  logic [7:0]   set_band,
     output logic         want_samples,
     output logic         lane_done,
     output logic         frame_dropped,
@@ -504,12 +505,14 @@
 
     spd_coherence u_coherence (
         .clk          (engine_clk),
+        .free_clk     (clk),
         .rst_n        (rst_n),
         .abort        (abort),
         .start        (test_start_q),
         .fraction     (fraction_q),
         .threshold    (threshold_q),
         .floor_level  (floor_q),
+        .band         (set_band),
         .index        (index_q),
         .frames       (frames_q),
         .busy         (test_busy),
