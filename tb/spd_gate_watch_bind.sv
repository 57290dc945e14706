// Clock gate watch on the RTL

`ifndef SPD_WATCH_TOP
`define SPD_WATCH_TOP spd
`endif

bind `SPD_WATCH_TOP spd_gate_quiet u_gate_quiet (.*);

bind spd_clock_gate spd_gate_watch u_gate_watch (
  .clk       (clk),
  .rst_n     (rst_n),
  .gated_clk (gated_clk)
);

bind spd_cmul spd_product_watch u_product_watch (
  .clk      (clk),
  .load     (load),
  .operands ({a_re_q, a_im_q, b_re_q, b_im_q}),
  .re       (re),
  .im       (im)
);

// Transform, accumulate unit and coherence test, each on the engine clock and its own ports
bind spd_lane spd_unit_watch u_fft_watch (
  .clk      (engine_clk),
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .work     (u_fft.busy | u_fft.start),
  .unit_clk (u_fft.clk)
);

bind spd_lane spd_unit_watch u_accum_watch (
  .clk      (engine_clk),
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .work     (u_accum.busy | u_accum.product_ahead),
  .unit_clk (u_accum.clk)
);

bind spd_lane spd_unit_watch u_test_watch (
  .clk      (engine_clk),
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .work     (u_coherence.busy | u_coherence.start),
  .unit_clk (u_coherence.clk)
);

// Count the transform's loads on the engine clock, since its own gate stops between transforms and would
// otherwise carry the last loads of one transform into the next
bind spd_lane spd_transform_watch u_transform_watch (
  .clk          (engine_clk),
  .load         (u_fft.mul_load),
  .product_load (u_fft.slot_q[1]),
  .product      ({u_fft.product_re, u_fft.product_im})
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist spd_memory_watch u_memory_watch (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .addr     (A_ADDR),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN)
);
