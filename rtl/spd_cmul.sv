// Lane complex multiplier

module spd_cmul (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               load,
    input  logic signed [16:0] a_re,
    input  logic signed [16:0] a_im,
    input  logic signed [16:0] b_re,
    input  logic signed [16:0] b_im,
    output logic signed [34:0] re,
    output logic signed [34:0] im
);

    logic signed [16:0] a_re_q;
    logic signed [16:0] a_im_q;
    logic signed [16:0] b_re_q;
    logic signed [16:0] b_im_q;
    logic signed [25:0] rr_hi_q;
    logic signed [25:0] rr_lo_q;
    logic signed [25:0] ii_hi_q;
    logic signed [25:0] ii_lo_q;
    logic signed [25:0] ri_hi_q;
    logic signed [25:0] ri_lo_q;
    logic signed [25:0] ir_hi_q;
    logic signed [25:0] ir_lo_q;
    logic               load_q1;
    logic               load_q2;
    logic               stage1_clk;
    logic               stage2_clk;

    // Product of a by the upper nine bits of b, signed, and by the lower eight bits, unsigned. Their sum
    // with the first shifted by eight is a * b.
    function automatic logic signed [25:0] upper(input logic signed [16:0] a, input logic signed [16:0] b);
        upper = a * signed'(b[16:8]);
    endfunction

    function automatic logic signed [25:0] lower(input logic signed [16:0] a, input logic signed [16:0] b);
        lower = a * signed'({1'b0, b[7:0]});
    endfunction

    // Hold the operands between loads
    always_ff @(posedge clk) begin
        if (load) begin
            a_re_q <= a_re;
            a_im_q <= a_im;
            b_re_q <= b_re;
            b_im_q <= b_im;
        end
    end

    // The product stages see held operands between loads, so each is clocked only in the cycle that takes a
    // new value: the partial products one cycle after a load, their combination two cycles after. Registered
    // copies of the load open the stage gates, so no stage gate's enable comes from the load's own logic.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_q1 <= 1'b0;
            load_q2 <= 1'b0;
        end else begin
            load_q1 <= load;
            load_q2 <= load_q1;
        end
    end

    spd_clock_gate u_stage1_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (load_q1),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    spd_clock_gate u_stage2_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (load_q2),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    // Check each stage gate both ways: no stage edge without a load one or two cycles before, and each
    // such load finds the stage's gate open. An unknown state before the first reset is passed over.
    // Check that the held operands change only on a load, since the stages now take them only once
    operands_follow_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
        ($changed(a_re_q) || $changed(a_im_q) || $changed(b_re_q) || $changed(b_im_q)) |-> $past(load));

    stage1_clock_follows_load: assert property (@(posedge stage1_clk) disable iff (rst_n !== 1'b1 || scan_en)
        (!rst_n | load_q1) !== 1'b0);

    stage2_clock_follows_load: assert property (@(posedge stage2_clk) disable iff (rst_n !== 1'b1 || scan_en)
        (!rst_n | load_q2) !== 1'b0);

    stage1_load_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
        load |=> load_q1);

    stage2_load_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
        load_q1 |=> load_q2);

    // Form the four partial products, each in two halves of b, so that the multiplier's carry chain is
    // split over two cycles
    always_ff @(posedge stage1_clk) begin
        rr_hi_q <= upper(a_re_q, b_re_q);
        rr_lo_q <= lower(a_re_q, b_re_q);
        ii_hi_q <= upper(a_im_q, b_im_q);
        ii_lo_q <= lower(a_im_q, b_im_q);
        ri_hi_q <= upper(a_re_q, b_im_q);
        ri_lo_q <= lower(a_re_q, b_im_q);
        ir_hi_q <= upper(a_im_q, b_re_q);
        ir_lo_q <= lower(a_im_q, b_re_q);
    end

    // Combine into the real and imaginary parts
    always_ff @(posedge stage2_clk) begin
        re <= (35'(rr_hi_q) <<< 8) + 35'(rr_lo_q) - (35'(ii_hi_q) <<< 8) - 35'(ii_lo_q);
        im <= (35'(ri_hi_q) <<< 8) + 35'(ri_lo_q) + (35'(ir_hi_q) <<< 8) + 35'(ir_lo_q);
    end

endmodule
