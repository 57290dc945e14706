// Accumulate unit

module spd_accum (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               abort,
    input  logic               first,
    input  logic               product_ahead,
    input  logic [7:0]         product_bin,
    input  logic signed [19:0] product_re,
    input  logic signed [19:0] product_im,
    output logic               busy,
    output logic               bank_men,
    output logic               bank_wen,
    output logic [7:0]         bank_addr,
    input  logic [63:0]        cross_word,
    input  logic [44:0]        mag_word,
    output logic [63:0]        cross_din,
    output logic [63:0]        mag_din
);

    logic               read_valid;
    logic               capture_valid;
    logic               write_valid;
    logic [7:0]         read_bin;
    logic [7:0]         capture_bin;
    logic [7:0]         write_bin;
    logic signed [19:0] term_re;
    logic signed [19:0] term_im;
    logic [20:0]        term_mag;
    logic [7:0]         term_adjacent;
    logic signed [31:0] sum_re;
    logic signed [31:0] sum_im;
    logic [31:0]        msum;
    logic [12:0]        count;
    logic [12:0]        count_up;
    logic               consistent;
    logic [63:0]        cross_next;
    logic [63:0]        mag_next;

    // Limit a cross sum to 32 bits
    function automatic logic signed [31:0] sat32(input logic signed [32:0] value);
        if (value > 33'sh0_7FFF_FFFF) begin
            sat32 = 32'sh7FFF_FFFF;
        end else if (value < -33'sh0_8000_0000) begin
            sat32 = 32'sh8000_0000;
        end else begin
            sat32 = value[31:0];
        end
    endfunction

    // Limit a magnitude sum to 32 bits
    function automatic logic [31:0] usat32(input logic [32:0] value);
        if (value[32]) begin
            usat32 = 32'hFFFF_FFFF;
        end else begin
            usat32 = value[31:0];
        end
    endfunction

    function automatic logic [19:0] abs20(input logic signed [19:0] value);
        abs20 = value[19] ? 20'(-value) : 20'(value);
    endfunction

    // Larger part plus half the smaller
    function automatic logic [20:0] mag20(input logic signed [19:0] re, input logic signed [19:0] im);
        logic [19:0] u;
        logic [19:0] v;
        u = abs20(re);
        v = abs20(im);
        if (u >= v) begin
            mag20 = 21'(u) + 21'(v >> 1);
        end else begin
            mag20 = 21'(v) + 21'(u >> 1);
        end
    endfunction

    // Sector of 45 degrees that holds the angle, origin in sector 0
    function automatic logic [2:0] octant(input logic signed [31:0] x, input logic signed [31:0] y);
        logic signed [32:0] sum;
        sum = 33'(x) + 33'(y);
        if (x == 32'sd0 && y == 32'sd0) begin
            octant = 3'd0;
        end else if (x > 32'sd0 && y >= 32'sd0) begin
            octant = (y >= x) ? 3'd1 : 3'd0;
        end else if (x <= 32'sd0 && y > 32'sd0) begin
            octant = (sum <= 33'sd0) ? 3'd3 : 3'd2;
        end else if (x < 32'sd0 && y <= 32'sd0) begin
            octant = (y <= x) ? 3'd5 : 3'd4;
        end else begin
            octant = (sum >= 33'sd0) ? 3'd7 : 3'd6;
        end
    endfunction

    // Octants adjacent to a term's octant o, o itself included: bits o - 1, o and o + 1 (mod 8), or none
    // for a zero term, which is never consistent
    function automatic logic [7:0] adjacent_mask(input logic [2:0] o, input logic nonzero);
        adjacent_mask = 8'd0;
        if (nonzero) begin
            adjacent_mask[o] = 1'b1;
            adjacent_mask[3'(o + 3'd1)] = 1'b1;
            adjacent_mask[3'(o - 3'd1)] = 1'b1;
        end
    endfunction

    // Track each bin from its read request through the capture of the read word to its write request.
    // The update of a bin is registered before it goes to the bank, so its write comes one cycle after the
    // capture and no path from the update logic ends at an SRAM pin. The transform announces a bin every
    // other cycle, so a read request never falls in the cycle of a write request (design specification,
    // Accumulate unit).
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            capture_valid <= 1'b0;
            write_valid <= 1'b0;
        end else if (abort) begin
            read_valid <= 1'b0;
            capture_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            read_valid <= product_ahead;
            capture_valid <= read_valid;
            write_valid <= capture_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_bin <= product_bin;
        capture_bin <= read_bin;
        write_bin <= capture_bin;
    end

    assign busy = read_valid | capture_valid | write_valid;
    assign bank_men = product_ahead | write_valid;
    assign bank_wen = write_valid;
    assign bank_addr = write_valid ? write_bin : product_bin;

    // Check that a read and a write never share the bank's port in one cycle. As in the lane's checks, an
    // unknown state before the first reset is passed over.
    read_apart_from_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (product_ahead & write_valid) !== 1'b1);

    // Prepare the product term one cycle before its update
    always_ff @(posedge clk) begin
        term_re <= product_re;
        term_im <= product_im;
        term_mag <= mag20(product_re, product_im);
        term_adjacent <= adjacent_mask(octant(32'(product_re), 32'(product_im)),
                                       (product_re != 20'sd0) | (product_im != 20'sd0));
    end

    // Read-modify-write from the captured bank words. The count's increment is formed beside the
    // octant of the sum and only selected by the consistency, which is one bit of the term's mask.
    assign sum_re = cross_word[31:0];
    assign sum_im = cross_word[63:32];
    assign msum = mag_word[31:0];
    assign count = mag_word[44:32];
    assign count_up = count + 13'd1;
    assign consistent = term_adjacent[octant(sum_re, sum_im)];

    always_comb begin
        if (first) begin
            cross_next = {32'(term_im), 32'(term_re)};
            mag_next = {19'd0, 13'(|term_adjacent), 32'(term_mag)};
        end else begin
            cross_next = {sat32(33'(sum_im) + 33'(term_im)), sat32(33'(sum_re) + 33'(term_re))};
            mag_next = {19'd0, consistent ? count_up : count, usat32(33'(msum) + 33'(term_mag))};
        end
    end

    // Register the updated words in the cycle of the write request, for the write in the next cycle
    always_ff @(posedge clk) begin
        if (write_valid) begin
            cross_din <= cross_next;
            mag_din <= mag_next;
        end
    end

endmodule
