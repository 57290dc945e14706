// Long average monitor binds

bind spd_lane spd_long_frames_monitor u_long_frames_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .frames_taken (frames_taken)
);

bind spd_accum spd_long_sum_monitor u_long_sum_monitor (
  .clk         (clk),
  .write_valid (write_valid),
  .write_bin   (write_bin),
  .msum_next   (mag_next[31:0])
);
