// Record hand-over watch on the RTL

bind spd_records spd_records_watch #(.LANES(LANES)) u_records_watch (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .record_valid (record_valid),
  .record_ready (record_ready)
);
