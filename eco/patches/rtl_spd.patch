--- a/rtl/spd.sv
+++ b/rtl/spd.sv
@@ -63,6 +63,7 @@
     logic [15:0]       fraction;
     logic [12:0]       threshold;
     logic [31:0]       floor;
+    logic [7:0]        band;
     logic [16*32-1:0]  offset_table;
 
     logic                 step_start;
@@ -75,6 +76,7 @@
     logic [15:0]          set_fraction;
     logic [12:0]          set_threshold;
     logic [31:0]          set_floor;
+    logic [7:0]           set_band;
     logic [LANES-1:0]     lane_done;
     logic [LANES-1:0]     frame_dropped;
     logic                 records_empty;
@@ -164,6 +166,7 @@
         .fraction        (fraction),
         .threshold       (threshold),
         .floor           (floor),
+        .band            (band),
         .offset_table    (offset_table)
     );
 
@@ -181,6 +184,7 @@
         .fraction        (fraction),
         .threshold       (threshold),
         .floor           (floor),
+        .band            (band),
         .offset_table    (offset_table),
         .lane_done       (lane_done),
         .records_empty   (records_empty),
@@ -194,6 +198,7 @@
         .set_fraction    (set_fraction),
         .set_threshold   (set_threshold),
         .set_floor       (set_floor),
+        .set_band        (set_band),
         .busy            (busy),
         .step            (step),
         .done_set        (done_set),
@@ -250,6 +255,7 @@
             .set_fraction  (set_fraction),
             .set_threshold (set_threshold),
             .set_floor     (set_floor),
+            .set_band      (set_band),
             .want_samples  (want_samples),
             .lane_done     (lane_done[i]),
             .frame_dropped (frame_dropped[i]),
