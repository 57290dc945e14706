// Clock gate wrapper

module spd_clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic gate_enable;

    // Open while reset is asserted, so that gated flops see a clock edge during reset
    assign gate_enable = enable | ~rst_n;

    // Check that the gate is open in every cycle of reset
    gate_open_in_reset: assert property (@(posedge clk) !rst_n |-> gate_enable);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (gate_enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
