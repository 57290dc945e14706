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

    // Check that the held operands change only on a load
    operands_follow_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
        ($changed(a_re_q) || $changed(a_im_q) || $changed(b_re_q) || $changed(b_im_q)) |-> $past(load));

    // Form the four partial products, each in two halves of b, so that the multiplier's carry chain is
    // split over two cycles
    always_ff @(posedge clk) begin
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
    always_ff @(posedge clk) begin
        re <= (35'(rr_hi_q) <<< 8) + 35'(rr_lo_q) - (35'(ii_hi_q) <<< 8) - 35'(ii_lo_q);
        im <= (35'(ri_hi_q) <<< 8) + 35'(ri_lo_q) + (35'(ir_hi_q) <<< 8) + 35'(ir_lo_q);
    end

endmodule
