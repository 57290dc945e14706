// Coherence test

module spd_coherence (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               abort,
    input  logic               start,
    input  logic [15:0]        fraction,
    input  logic [12:0]        threshold,
    input  logic [31:0]        floor_level,
    input  logic [7:0]         band,
    input  logic [3:0]         index,
    input  logic [12:0]        frames,
    output logic               busy,
    output logic               mag_men,
    output logic [7:0]         mag_addr,
    output logic               cross_men,
    output logic [7:0]         cross_addr,
    input  logic [63:0]        cross_word,
    input  logic [44:0]        mag_word,
    output logic               mul_load,
    output logic signed [16:0] mul_a_re,
    output logic signed [16:0] mul_a_im,
    output logic signed [16:0] mul_b_re,
    output logic signed [16:0] mul_b_im,
    input  logic [31:0]        mul_re,
    input  logic [31:0]        mul_im,
    output logic               record_valid,
    input  logic               record_ready,
    output logic [127:0]       record_data
);

    // A bin is read from the magnitude bank in the cycle after its issue and from the cross bank one
    // cycle later. The cross sum's magnitude takes two cycles, the absolute parts and then their
    // combination, so that it and the fraction product reach the compare together.
    logic        running;
    logic        waiting;
    logic [8:0]  next_bin;
    logic [6:1]  valid;
    logic [7:0]  bin [1:6];
    logic [31:0] msum [3:5];
    logic [12:0] count [3:5];
    logic [31:0] abs_re;
    logic [31:0] abs_im;
    logic [31:0] amag;
    logic [47:0] product;
    logic        pass;
    logic        band_pass;
    logic        slot_free;
    logic        stall;
    logic        issue;
    logic        drained;
    logic [7:0]  record_bin;
    logic [12:0] record_count;
    logic [31:0] record_amag;
    logic [31:0] record_msum;

    function automatic logic [31:0] abs32(input logic signed [31:0] value);
        abs32 = value[31] ? 32'(-value) : 32'(value);
    endfunction

    // Magnitude of the cross sum from its absolute parts, at most 3 * 2**30, so the 32-bit limit never applies
    function automatic logic [31:0] mag32(input logic [31:0] u, input logic [31:0] v);
        if (u >= v) begin
            mag32 = u + (v >> 1);
        end else begin
            mag32 = v + (u >> 1);
        end
    endfunction

    // Distance from the zoom centre: bins 129 to 255 lie below it, and bin 128 counts as 128 away
    function automatic logic in_band(input logic [7:0] bin, input logic [7:0] limit);
        logic [7:0] distance;
        distance = bin[7] ? 8'(-bin) : bin;
        return distance <= limit;
    endfunction

    // Decide the bin at the end of the pipeline
    assign product = {mul_im, 16'd0} + {16'd0, mul_re};
    assign pass = valid[6] & (msum[5] > floor_level) & (count[5] >= threshold) & ({amag, 16'd0} >= product);
    assign slot_free = ~record_valid | record_ready;
    assign stall = pass & ~slot_free;
    assign drained = ~(|valid);
    assign issue = running & (~waiting | slot_free) & ~stall & ~next_bin[8];

    // Issue bins in order and replay from a bin whose record finds the output slot full
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            waiting <= 1'b0;
            next_bin <= 9'd0;
            valid <= '0;
        end else if (abort) begin
            running <= 1'b0;
            waiting <= 1'b0;
            next_bin <= 9'd0;
            valid <= '0;
        end else if (start) begin
            running <= 1'b1;
            waiting <= 1'b0;
            next_bin <= 9'd0;
            valid <= '0;
        end else if (stall) begin
            waiting <= 1'b1;
            next_bin <= {1'b0, bin[6]};
            valid <= '0;
        end else begin
            if (slot_free) begin
                waiting <= 1'b0;
            end
            if (issue) begin
                next_bin <= next_bin + 9'd1;
            end
            if (next_bin[8] & drained) begin
                running <= 1'b0;
            end
            valid <= {valid[5] & band_pass, valid[4:1], issue};
        end
    end

    // Test each bin against the band a stage ahead of the compare, so that the mask adds no logic in front
    // of valid[6]
    always_ff @(posedge clk) begin
        band_pass <= in_band(bin[4], band);
    end

    // Check that the early test is that of the bin in the fifth stage
    band_pass_follows_bin: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        valid[5] |-> band_pass == in_band(bin[5], band));

    // Check that no bin outside the band reaches the compare
    band_masks_bin: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        valid[6] |-> in_band(bin[6], band));

    always_ff @(posedge clk) begin
        bin[1] <= next_bin[7:0];
        for (int i = 2; i <= 6; i++) begin
            bin[i] <= bin[i - 1];
        end
    end

    assign mag_men = issue;
    assign mag_addr = next_bin[7:0];
    assign cross_men = valid[1];
    assign cross_addr = bin[1];

    // Fraction times magnitude sum, both operands unsigned
    assign mul_load = valid[3];
    assign mul_a_re = {1'b0, fraction};
    assign mul_a_im = 17'd0;
    assign mul_b_re = {1'b0, mag_word[15:0]};
    assign mul_b_im = {1'b0, mag_word[31:16]};

    // Carry the bank words to the compare
    always_ff @(posedge clk) begin
        msum[3] <= mag_word[31:0];
        count[3] <= mag_word[44:32];
        msum[4] <= msum[3];
        count[4] <= count[3];
        msum[5] <= msum[4];
        count[5] <= count[4];
        abs_re <= abs32(cross_word[31:0]);
        abs_im <= abs32(cross_word[63:32]);
        amag <= mag32(abs_re, abs_im);
    end

    // Output slot towards the record buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
        end else if (abort) begin
            record_valid <= 1'b0;
        end else if (pass & slot_free) begin
            record_valid <= 1'b1;
        end else if (record_ready) begin
            record_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pass & slot_free) begin
            record_bin <= bin[6];
            record_count <= count[5];
            record_amag <= amag;
            record_msum <= msum[5];
        end
    end

    assign record_data = {record_msum, record_amag, 19'd0, frames, 3'd0, record_count, 4'd0, index, record_bin};
    assign busy = running | record_valid;

endmodule
