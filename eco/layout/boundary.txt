# Ports of the band mask patch on the frozen netlist
# Each port meets a register of the base by its RTL name. A port on a Q pin reads the register's output
# net. An input port on a D pin reads the net that drives the pin now, and the output port of the same pin
# drives the pin in its place. On Q>REGISTER, the input port reads the Q net and the output port drives, in
# its place, those of its loads that feed only REGISTER's D pin through gates. clk and rst_n are the spare
# flops' own clock and reset pins.
clk               -                                          clock
rst_n             -                                          reset
access            u_regfile.access                           Q
command_we        u_regfile.command_we                       Q
command_addr[*]   u_regfile.command_addr[*]                  Q
command_wdata[*]  u_regfile.command_wdata[*]                 Q
latch_enable      u_sequencer.latch_enable                   Q
read_word[*]      u_regfile.held_rdata[*]                    D
read_word_band[*] u_regfile.held_rdata[*]                    D
lane0_bin[*]      g_lane[0].u_lane.u_coherence.bin[4][*]     Q
lane1_bin[*]      g_lane[1].u_lane.u_coherence.bin[4][*]     Q
lane0_valid       g_lane[0].u_lane.u_coherence.valid[5]      Q>g_lane[0].u_lane.u_coherence.valid[6]
lane0_valid_band  g_lane[0].u_lane.u_coherence.valid[5]      Q>g_lane[0].u_lane.u_coherence.valid[6]
lane1_valid       g_lane[1].u_lane.u_coherence.valid[5]      Q>g_lane[1].u_lane.u_coherence.valid[6]
lane1_valid_band  g_lane[1].u_lane.u_coherence.valid[5]      Q>g_lane[1].u_lane.u_coherence.valid[6]
