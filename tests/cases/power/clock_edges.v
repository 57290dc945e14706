module spd (clk,
    cfg_clk,
    enable,
    test_mode);
 input clk;
 input cfg_clk;
 input enable;
 input test_mode;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_slgcp_1 \g_lane[0].u_lane.u_fft.u_gate.u_cell  (.GATE(enable),
    .SCE(test_mode),
    .CLK(clknet_0_clk),
    .GCLK(\g_lane[0].u_lane.u_fft._01_ ));
 sg13g2_sdfrbpq_1 \g_lane[0].u_lane.u_fft.count$_DFF_P_  (.Q(fft_q),
    .CLK(\g_lane[0].u_lane.u_fft._01_ ),
    .D(fft_d));
 sg13g2_sdfrbpq_1 \g_lane[0].u_zoom.phase$_DFF_P_  (.Q(zoom_q),
    .CLK(clknet_0_clk),
    .D(zoom_d));
 sg13g2_mux2_1 \u_cfg_clock_mux.u_cell  (.A0(cfg_clk),
    .A1(clknet_0_clk),
    .S(test_mode),
    .X(cfg_net));
 sg13g2_sdfrbpq_1 \u_cfg_port.ack$_DFF_P_  (.Q(port_q),
    .CLK(cfg_net),
    .D(port_d));
endmodule
