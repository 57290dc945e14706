--- a/tb/spd_tb.sv
+++ b/tb/spd_tb.sv
@@ -1006,8 +1006,15 @@
   // A case too long to hold is read pair by pair while it streams
   int pair_file = 0;
 
+  // Band limit register, and the limit of each step of a case
+  localparam logic [7:0] ADDR_BAND = 8'h0A;
+  logic [31:0] case_band [0:15];
+
   task automatic load_case(input string name, input string folder = "tests/cases", input bit streamed = 1'b0);
     int sum;
+    if (folder == "tests/cases")
+      void'($value$plusargs("cases=%s", folder));
+    load_band(name, folder);
     case_name = name;
     for (int i = 0; i < 64; i++)
       case_cfg[i] = 32'hFFFF_FFFF;
@@ -1070,12 +1077,13 @@
       ADDR_OFFSETS: return 32'd1;
       ADDR_DECIM:   return 32'd8;
       ADDR_FRAMES:  return 32'd1;
+      ADDR_BAND:    return 32'd128;
       default:      return 32'h0;
     endcase
   endfunction
 
   function automatic bit is_register(logic [7:0] address);
-    return address <= 8'h09 || (address >= 8'h10 && address <= 8'h1F);
+    return address <= ADDR_BAND || (address >= 8'h10 && address <= 8'h1F);
   endfunction
 
   function automatic logic [7:0] setting_address(int i);
@@ -1087,6 +1095,7 @@
       write_reg(setting_address(i), case_cfg[1 + i]);
     for (int i = 0; i < 22; i++)
       expect_reg(setting_address(i), case_cfg[1 + i]);
+    write_expect(ADDR_BAND, case_band[0], case_band[0]);
   endtask
 
   task automatic start_case(input string name, input string folder = "tests/cases", input bit streamed = 1'b0);
@@ -1532,6 +1541,7 @@
     write_expect(ADDR_ID, 32'h0, ID_VALUE);
     for (int i = 0; i < 36; i++)
       write_expect(field_tests[i].address, field_tests[i].data, field_tests[i].stored);
+    band_fields();
 
     // fill the offset table with distinct words
     for (int i = 0; i < 16; i++) begin
@@ -2153,6 +2163,98 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Band mask
+
+  // Read the band limit of each step. A case without a band file keeps 128 in every step, and a step
+  // that the file does not list keeps the limit of the step before.
+  task automatic load_band(input string name, input string folder);
+    int file;
+    for (int s = 0; s < 16; s++)
+      case_band[s] = 32'hFFFF_FFFF;
+    file = $fopen({folder, "/", name, ".band.hex"}, "r");
+    if (file != 0) begin
+      $fclose(file);
+      $readmemh({folder, "/", name, ".band.hex"}, case_band);
+    end
+    if (case_band[0] === 32'hFFFF_FFFF)
+      case_band[0] = 32'd128;
+    for (int s = 1; s < 16; s++)
+      if (case_band[s] === 32'hFFFF_FFFF)
+        case_band[s] = case_band[s - 1];
+    checks++;
+    for (int s = 0; s < 16; s++)
+      if ($isunknown(case_band[s]) || case_band[s] > 32'd255)
+        fail($sformatf("case %s: band file gives 0x%08h for step %0d", name, case_band[s], s));
+    if (file != 0)
+      note($sformatf("case %s: BAND %0d before the sweep", name, case_band[0]));
+  endtask
+
+  // Width and address decode of BAND: bits 7:0 read and write, bits 31:8 read zero, and writes to the
+  // addresses one bit away leave it alone
+  localparam logic [7:0] BAND_NEIGHBOURS [8] = '{8'h0B, 8'h08, 8'h0E, 8'h02, 8'h1A, 8'h2A, 8'h4A, 8'h8A};
+
+  task automatic band_fields();
+    note("BAND fields and decode");
+    write_expect(ADDR_BAND, 32'hFFFF_FFFF, 32'h0000_00FF);
+    write_expect(ADDR_BAND, 32'h1234_56A5, 32'h0000_00A5);
+    write_expect(ADDR_BAND, 32'h0000_0100, 32'h0);
+    write_expect(ADDR_BAND, 32'hFFFF_FF5A, 32'h0000_005A);
+    for (int i = 0; i < 8; i++)
+      write_reg(BAND_NEIGHBOURS[i], 32'hFFFF_FFFF);
+    expect_reg(ADDR_BAND, 32'h0000_005A, " after writes of ones to the addresses around it");
+    write_expect(ADDR_BAND, 32'd128, 32'd128);
+  endtask
+
+  // Two steps with a new limit written in each. The write in step 0 must reach step 1 and no earlier,
+  // and the one in the last step must change nothing.
+  task automatic run_band_steps(input string name);
+    logic [31:0] status;
+    start_case(name);
+    if (case_steps < 2) begin
+      fail($sformatf("case %s must have two steps or more", name));
+      return;
+    end
+    for (int s = 0; s < case_steps; s++) begin
+      if (s > 0)
+        wait_status(STATUS_BUSY | STATUS_STEP, STATUS_BUSY | (s << 4), 200.0,
+                    $sformatf("case %s: start of step %0d", name, s), status);
+      fork
+        stream_step(s);
+        begin
+          repeat (1200) @(posedge clk);
+          if (s + 1 < case_steps) begin
+            note($sformatf("case %s: BAND %0d written in step %0d", name, case_band[s + 1], s));
+            write_expect(ADDR_BAND, case_band[s + 1], case_band[s + 1]);
+          end else begin
+            note($sformatf("case %s: BAND %0d written in the last step", name, 8'(~case_band[s])));
+            write_expect(ADDR_BAND, 32'(8'(~case_band[s])), 32'(8'(~case_band[s])));
+          end
+        end
+      join
+    end
+    finish_case();
+  endtask
+
+  // Each limit from one reset, with random backpressure on the records, then a core reset
+  task automatic test_band();
+    string names [5];
+    names = '{"band_0", "band_90", "band_127", "band_128", "band_255"};
+    power_up(100.0);
+    repeat (10) @(posedge clk);
+    expect_reg(ADDR_BAND, 32'd128, " after power-up");
+    backpressure = 1'b1;
+    for (int i = 0; i < 5; i++)
+      run_case(names[i]);
+    run_band_steps("band_step");
+    backpressure = 1'b0;
+
+    // check that a core reset restores the limit
+    write_expect(ADDR_BAND, 32'd17, 32'd17);
+    pulse_reset(1'b1, 1'b0, reset_min_ns);
+    expect_reg(ADDR_BAND, 32'd128, " after a core reset");
+  endtask
+
+  // ---------------------------------------------------------------
   // Run control
 
   task automatic end_run();
@@ -2174,7 +2276,7 @@
       "workload":  watchdog_us = 1000.0;
       "idle":      watchdog_us = 300.0;
       "one_lane":  watchdog_us = 700.0;
-      "regs":      watchdog_us = 1500.0;
+      "regs":      watchdog_us = 4000.0;
       "resets":    watchdog_us = 2500.0;
       "sweep3":    watchdog_us = 1500.0;
       "silent":    watchdog_us = 1500.0;
@@ -2183,6 +2285,7 @@
       "mbist":     watchdog_us = 1000.0;
       "decim":     watchdog_us = 2500.0;
       "long":      watchdog_us = 400000.0;
+      "band":      watchdog_us = 2500.0;
       default:     watchdog_us = 100.0;
     endcase
     #(watchdog_us * 1000.0);
@@ -2201,7 +2304,10 @@
       "workload":  test_workload();
       "idle":      test_idle();
       "one_lane":  test_one_lane();
-      "regs":      test_regs();
+      "regs": begin
+        test_regs();
+        test_band();
+      end
       "resets":    test_resets();
       "sweep3":    test_sweep3();
       "silent":    cases = '{"silent_zero", "silent_noise", "", ""};
@@ -2210,6 +2316,7 @@
       "mbist":     test_mbist();
       "decim":     cases = '{"decim64", "decim13", "", ""};
       "long":      test_long();
+      "band":      test_band();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (cases[0] != "")
