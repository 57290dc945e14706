--- a/rtl/spd_regfile.sv
+++ b/rtl/spd_regfile.sv
@@ -25,6 +25,7 @@
     output logic [15:0]       fraction,
     output logic [12:0]       threshold,
     output logic [31:0]       floor,
+    output logic [7:0]        band,
     output logic [16*32-1:0]  offset_table
 );
 
@@ -40,6 +41,7 @@
     localparam logic [7:0] ADDR_FRACTION  = 8'h07;
     localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
     localparam logic [7:0] ADDR_FLOOR     = 8'h09;
+    localparam logic [7:0] ADDR_BAND      = 8'h0A;
 
     // Settings gate index, offset table entries follow
     localparam int G_OFFSETS   = 0;
@@ -66,6 +68,7 @@
     logic [GATES-1:0] write_enable;
     logic [GATES-1:0] write_clk;
     logic write_dropped;
+    logic band_write;
     logic [3:1] clear_status;
     logic status_done;
     logic status_mbist_abort;
@@ -232,6 +235,23 @@
         end
     end
 
+    // Band limit on plain flops, with no clock gate, so that it can be added on spare cells
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            band_write <= 1'b0;
+        end else begin
+            band_write <= write_access & (command_addr == ADDR_BAND);
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            band <= 8'd128;
+        end else if (band_write) begin
+            band <= command_wdata[7:0];
+        end
+    end
+
     // Offset table
     for (genvar entry = 0; entry < 16; entry++) begin : g_table
         logic [31:0] word;
@@ -308,6 +328,7 @@
             ADDR_FRACTION:  read_word = {16'd0, fraction};
             ADDR_THRESHOLD: read_word = {19'd0, threshold};
             ADDR_FLOOR:     read_word = floor;
+            ADDR_BAND:      read_word = {24'd0, band};
             default: begin
                 if (command_addr[7:4] == 4'h1) begin
                     read_word = table_word[command_addr[3:0]];
