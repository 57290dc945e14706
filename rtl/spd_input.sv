// Phase stream join

module spd_input #(
    parameter bit IDLE_GATES = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [15:0] phase_a_tdata,
    input  logic        phase_a_tvalid,
    output logic        phase_a_tready,
    input  logic [15:0] phase_b_tdata,
    input  logic        phase_b_tvalid,
    output logic        phase_b_tready,
    output logic        pair_valid,
    output logic [15:0] pair_a,
    output logic [15:0] pair_b
);

    logic       ready;
    logic [1:0] hold_count;
    logic       accept;
    logic       hold_clk;
    logic       pair_clk;

    // Accept only both samples together
    assign accept = ready & phase_a_tvalid & phase_b_tvalid;

    assign phase_a_tready = ready;
    assign phase_b_tready = ready;

    // Clocks of the hold-off and of the pair. With IDLE_GATES the hold-off runs only from an accepted pair
    // until ready is back, and the pair register only for an accepted pair. Both enables come from the
    // stream ports within the cycle, so the gates' setup is part of the ports' input budget.
    if (IDLE_GATES) begin : g_input_gates
        logic hold_enable;
        logic pair_enable;

        assign hold_enable = accept | ~ready;
        assign pair_enable = accept;

        spd_clock_gate u_hold_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (hold_enable),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        spd_clock_gate u_pair_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (pair_enable),
            .test_enable (scan_en),
            .gated_clk   (pair_clk)
        );

        // Check both ways: the hold-off is clocked only from a pair until ready returns, the pair register
        // only for a pair, and every pair finds both gates open
        hold_clock_follows_pair: assert property (@(posedge hold_clk) disable iff (rst_n !== 1'b1 || scan_en)
            (!rst_n | accept | pair_valid | (hold_count != 2'd0) | !ready) !== 1'b0);

        pair_clock_follows_pair: assert property (@(posedge pair_clk) disable iff (rst_n !== 1'b1 || scan_en)
            (!rst_n | (ready & phase_a_tvalid & phase_b_tvalid)) !== 1'b0);

        pair_finds_gates_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
            (ready & phase_a_tvalid & phase_b_tvalid) |-> (hold_enable & pair_enable));

        hold_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
            !ready |-> hold_enable);
    end else begin : g_free_clock
        assign hold_clk = clk;
        assign pair_clk = clk;
    end

    // Hold ready low for three cycles after each accepted pair
    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            hold_count <= 2'd0;
        end else if (accept) begin
            ready <= 1'b0;
            hold_count <= 2'd2;
        end else if (hold_count != 2'd0) begin
            hold_count <= hold_count - 2'd1;
        end else begin
            ready <= 1'b1;
        end
    end

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= accept;
        end
    end

    // Capture the pair
    always_ff @(posedge pair_clk) begin
        if (accept) begin
            pair_a <= phase_a_tdata;
            pair_b <= phase_b_tdata;
        end
    end

endmodule
