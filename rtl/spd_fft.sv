// FFT and product engine

module spd_fft (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               abort,
    input  logic               start,
    output logic               busy,
    output logic               frame_men,
    output logic               frame_wen,
    output logic [7:0]         frame_addr,
    output logic [63:0]        frame_din,
    input  logic [63:0]        frame_word,
    output logic               mul_load,
    output logic signed [16:0] mul_a_re,
    output logic signed [16:0] mul_a_im,
    output logic signed [16:0] mul_b_re,
    output logic signed [16:0] mul_b_im,
    input  logic signed [34:0] mul_re,
    input  logic signed [34:0] mul_im,
    output logic               product_ahead,
    output logic [7:0]         product_bin,
    output logic signed [19:0] product_re,
    output logic signed [19:0] product_im
);

    // Pass 0 to 7 are the FFT stages, pass 8 is the product pass. Every pass has 129 periods of
    // four slots: read, read, write, write. The writes of a period belong to the butterfly read in
    // the period before, so the last period only drains the pipeline and no read of the next pass
    // can see a word that is still on its way.
    logic [3:0]         pass_q;
    logic [7:0]         period_q;
    logic [1:0]         slot_q;
    logic               product_pass;
    logic               last_period;
    logic [6:0]         previous;
    logic [6:0]         butterfly;
    logic [7:0]         span;
    logic [7:0]         pair_low;
    logic [7:0]         pair_high;
    logic [6:0]         twiddle_index;
    logic               reading;
    logic               writing;
    logic [63:0]        top_q;
    logic [63:0]        a_hold;
    logic [31:0]        low_q;
    logic signed [16:0] twiddle_re;
    logic signed [16:0] twiddle_im;
    logic               write_high;
    logic [31:0]        a_channel;
    logic [31:0]        b_channel;
    logic signed [16:0] diff_re;
    logic signed [16:0] diff_im;

    // Quarter-wave sine table
    function automatic logic [15:0] sine_table(input logic [6:0] index);
        if (index[6]) begin
            sine_table = 16'd32767;
        end else begin
            case (index[5:0])
                6'd0: sine_table = 16'd0;
                6'd1: sine_table = 16'd804;
                6'd2: sine_table = 16'd1608;
                6'd3: sine_table = 16'd2410;
                6'd4: sine_table = 16'd3212;
                6'd5: sine_table = 16'd4011;
                6'd6: sine_table = 16'd4808;
                6'd7: sine_table = 16'd5602;
                6'd8: sine_table = 16'd6393;
                6'd9: sine_table = 16'd7179;
                6'd10: sine_table = 16'd7962;
                6'd11: sine_table = 16'd8739;
                6'd12: sine_table = 16'd9512;
                6'd13: sine_table = 16'd10278;
                6'd14: sine_table = 16'd11039;
                6'd15: sine_table = 16'd11793;
                6'd16: sine_table = 16'd12539;
                6'd17: sine_table = 16'd13279;
                6'd18: sine_table = 16'd14010;
                6'd19: sine_table = 16'd14732;
                6'd20: sine_table = 16'd15446;
                6'd21: sine_table = 16'd16151;
                6'd22: sine_table = 16'd16846;
                6'd23: sine_table = 16'd17530;
                6'd24: sine_table = 16'd18204;
                6'd25: sine_table = 16'd18868;
                6'd26: sine_table = 16'd19519;
                6'd27: sine_table = 16'd20159;
                6'd28: sine_table = 16'd20787;
                6'd29: sine_table = 16'd21403;
                6'd30: sine_table = 16'd22005;
                6'd31: sine_table = 16'd22594;
                6'd32: sine_table = 16'd23170;
                6'd33: sine_table = 16'd23731;
                6'd34: sine_table = 16'd24279;
                6'd35: sine_table = 16'd24811;
                6'd36: sine_table = 16'd25329;
                6'd37: sine_table = 16'd25832;
                6'd38: sine_table = 16'd26319;
                6'd39: sine_table = 16'd26790;
                6'd40: sine_table = 16'd27245;
                6'd41: sine_table = 16'd27683;
                6'd42: sine_table = 16'd28105;
                6'd43: sine_table = 16'd28510;
                6'd44: sine_table = 16'd28898;
                6'd45: sine_table = 16'd29268;
                6'd46: sine_table = 16'd29621;
                6'd47: sine_table = 16'd29956;
                6'd48: sine_table = 16'd30273;
                6'd49: sine_table = 16'd30571;
                6'd50: sine_table = 16'd30852;
                6'd51: sine_table = 16'd31113;
                6'd52: sine_table = 16'd31356;
                6'd53: sine_table = 16'd31580;
                6'd54: sine_table = 16'd31785;
                6'd55: sine_table = 16'd31971;
                6'd56: sine_table = 16'd32137;
                6'd57: sine_table = 16'd32285;
                6'd58: sine_table = 16'd32412;
                6'd59: sine_table = 16'd32521;
                6'd60: sine_table = 16'd32609;
                6'd61: sine_table = 16'd32678;
                6'd62: sine_table = 16'd32728;
                6'd63: sine_table = 16'd32757;
            endcase
        end
    endfunction

    // Twiddle cosine and negated sine
    function automatic logic signed [16:0] cosine_of(input logic [6:0] k);
        if (k <= 7'd64) begin
            cosine_of = 17'(sine_table(7'd64 - k));
        end else begin
            cosine_of = -17'(sine_table(k - 7'd64));
        end
    endfunction

    function automatic logic signed [16:0] minus_sine_of(input logic [6:0] k);
        if (k <= 7'd64) begin
            minus_sine_of = -17'(sine_table(k));
        end else begin
            minus_sine_of = -17'(sine_table(7'(8'd128 - 8'(k))));
        end
    endfunction

    // Limit a rounded value to 16 bits
    function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
        if (value > 20'sd32767) begin
            sat16 = 16'sh7FFF;
        end else if (value < -20'sd32768) begin
            sat16 = 16'sh8000;
        end else begin
            sat16 = value[15:0];
        end
    endfunction

    // Limit a rounded product to 20 bits
    function automatic logic signed [19:0] sat20(input logic signed [23:0] value);
        if (value > 24'sd524287) begin
            sat20 = 20'sh7FFFF;
        end else if (value < -24'sd524288) begin
            sat20 = 20'sh80000;
        end else begin
            sat20 = value[19:0];
        end
    endfunction

    // Round half to even: divide by 2**16, 2**12 and 2
    function automatic logic signed [15:0] round16(input logic signed [34:0] value);
        logic signed [18:0] quotient;
        logic               up;
        quotient = value[34:16];
        up = value[15] & ((|value[14:0]) | quotient[0]);
        round16 = sat16(20'(quotient) + 20'(up));
    endfunction

    function automatic logic signed [19:0] round12(input logic signed [34:0] value);
        logic signed [22:0] quotient;
        logic               up;
        quotient = value[34:12];
        up = value[11] & ((|value[10:0]) | quotient[0]);
        round12 = sat20(24'(quotient) + 24'(up));
    endfunction

    function automatic logic [15:0] half_sum(input logic [15:0] a, input logic [15:0] b);
        logic signed [16:0] sum;
        sum = 17'(signed'(a)) + 17'(signed'(b));
        half_sum = sum[16:1] + 16'(sum[0] & sum[1]);
    endfunction

    function automatic logic [7:0] bitrev8(input logic [7:0] value);
        for (int i = 0; i < 8; i++) begin
            bitrev8[i] = value[7 - i];
        end
    endfunction

    assign product_pass = pass_q[3];
    assign last_period = period_q[7];

    // Sequence passes, periods and slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            pass_q <= 4'd0;
            period_q <= 8'd0;
            slot_q <= 2'd0;
        end else if (abort) begin
            busy <= 1'b0;
            pass_q <= 4'd0;
            period_q <= 8'd0;
            slot_q <= 2'd0;
        end else if (start) begin
            busy <= 1'b1;
            pass_q <= 4'd0;
            period_q <= 8'd0;
            slot_q <= 2'd0;
        end else if (busy) begin
            slot_q <= slot_q + 2'd1;
            if (slot_q == 2'd3) begin
                if (last_period) begin
                    period_q <= 8'd0;
                    pass_q <= pass_q + 4'd1;
                    if (product_pass) begin
                        busy <= 1'b0;
                    end
                end else begin
                    period_q <= period_q + 8'd1;
                end
            end
        end
    end

    // Address of the next access
    assign previous = 7'(period_q - 8'd1);
    assign butterfly = slot_q[1] ? previous : period_q[6:0];
    assign span = 8'h80 >> pass_q[2:0];
    assign pair_low = ({1'b0, butterfly} & ~(span - 8'd1)) << 1 | ({1'b0, butterfly} & (span - 8'd1));
    assign pair_high = pair_low | span;

    assign reading = ~slot_q[1] & ~last_period;
    assign writing = slot_q[1] & (period_q != 8'd0) & ~product_pass;
    assign frame_men = busy & (reading | writing);
    assign frame_wen = writing;

    always_comb begin
        if (product_pass) begin
            frame_addr = bitrev8({period_q[6:0], slot_q[0]});
        end else if (slot_q[0]) begin
            frame_addr = pair_high;
        end else begin
            frame_addr = pair_low;
        end
    end

    // Load the twiddle factor of the butterfly being read
    assign twiddle_index = 7'(period_q[6:0] << pass_q[2:0]);

    always_ff @(posedge clk) begin
        if (slot_q == 2'd2) begin
            twiddle_re <= cosine_of(twiddle_index);
            twiddle_im <= minus_sine_of(twiddle_index);
        end
    end

    // Hold the first word of a butterfly and the rounded lower half of its difference
    always_ff @(posedge clk) begin
        if (slot_q == 2'd3) begin
            a_hold <= frame_word;
            low_q <= {round16(mul_im), round16(mul_re)};
        end
    end

    // Halve the sums of both channels
    always_ff @(posedge clk) begin
        if (slot_q == 2'd0) begin
            top_q <= {half_sum(a_hold[63:48], frame_word[63:48]),
                      half_sum(a_hold[47:32], frame_word[47:32]),
                      half_sum(a_hold[31:16], frame_word[31:16]),
                      half_sum(a_hold[15:0], frame_word[15:0])};
        end
    end

    // Difference of channel A in slot 0 and channel B in slot 1
    assign a_channel = slot_q[0] ? a_hold[63:32] : a_hold[31:0];
    assign b_channel = slot_q[0] ? frame_word[63:32] : frame_word[31:0];
    assign diff_re = 17'(signed'(a_channel[15:0])) - 17'(signed'(b_channel[15:0]));
    assign diff_im = 17'(signed'(a_channel[31:16])) - 17'(signed'(b_channel[31:16]));

    // Multiplier operands: butterfly difference times twiddle, or A times conj(B)
    always_comb begin
        if (product_pass) begin
            mul_load = busy & (slot_q[0] == slot_q[1]);
            mul_a_re = 17'(signed'(frame_word[15:0]));
            mul_a_im = 17'(signed'(frame_word[31:16]));
            mul_b_re = 17'(signed'(frame_word[47:32]));
            mul_b_im = -17'(signed'(frame_word[63:48]));
        end else begin
            mul_load = busy & ~slot_q[1];
            mul_a_re = diff_re;
            mul_a_im = diff_im;
            mul_b_re = twiddle_re;
            mul_b_im = twiddle_im;
        end
    end

    // Write data: the halved sum to the first address, the rounded product to the second
    always_ff @(posedge clk) begin
        write_high <= slot_q[0];
    end

    assign frame_din = write_high ? {round16(mul_im), round16(mul_re), low_q} : top_q;

    // Rounded cross product, announced two cycles ahead to the accumulate unit. The products of a period
    // are registered in slots 2 and 3 and announced in slots 1 and 3, a bin every other cycle, which the
    // accumulate unit's schedule needs; the second product stays registered until slot 2 of the next period.
    always_ff @(posedge clk) begin
        if (slot_q[1]) begin
            product_re <= round12(mul_re);
            product_im <= round12(mul_im);
        end
    end

    assign product_ahead = busy & product_pass & slot_q[0] & (period_q != 8'd0);
    assign product_bin = {previous, slot_q[1]};

endmodule
