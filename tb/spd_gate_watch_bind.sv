// Clock gate watch on the RTL

bind spd spd_gate_quiet u_gate_quiet (.*);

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

bind RM_IHPSG13_1P_256x64_c2_bm_bist spd_memory_watch u_memory_watch (
  .clk     (A_CLK),
  .men     (A_MEN),
  .wen     (A_WEN),
  .ren     (A_REN),
  .addr    (A_ADDR),
  .bist_en (A_BIST_EN)
);
