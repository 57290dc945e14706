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
  .clk  (clk),
  .load (load),
  .re   (re),
  .im   (im)
);

bind spd_fft spd_transform_watch u_transform_watch (
  .clk  (clk),
  .load (mul_load)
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
