// Clock gate watch on a netlist

`ifndef SPD_WATCH_TOP
`define SPD_WATCH_TOP spd
`endif

bind `SPD_WATCH_TOP spd_gate_quiet u_gate_quiet (.*);

// The wrapper is flattened away, so each gate cell is judged against both reset ports
bind sg13g2_slgcp_1 spd_gate_watch #(.PORT_RESET(1'b1)) u_gate_watch (
  .clk       (CLK),
  .rst_n     (1'b1),
  .gated_clk (GCLK)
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
