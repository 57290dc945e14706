// Zoom unit

module spd_zoom (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        step_start,
    input  logic        run,
    input  logic [31:0] set_offset,
    input  logic [6:0]  set_decim,
    input  logic        pair_valid,
    input  logic [15:0] pair_a,
    input  logic [15:0] pair_b,
    output logic        sample_valid,
    output logic [7:0]  sample_index,
    output logic [63:0] sample_data
);

    logic        take;
    logic        start;
    logic        step_clear;
    logic        gate_enable;
    logic        gate_enable_next;
    logic        gated_clk;
    logic        step_clk;
    logic [31:0] offset;
    logic [6:0]  decim;

    logic [10:1] pipe;
    logic [12:1] decim_pipe;
    logic [5:0]  decim_count;
    logic        decim_last;
    logic [3:0]  shift;

    logic [31:0] phase;
    logic [1:0]  quadrant;
    logic        cosine_lookup;
    logic [15:0] position;
    logic        negate;
    logic [6:0]  window_address;
    logic [6:0]  table_index;
    logic [14:0] table_value;
    logic [9:0]  table_slope;
    logic [14:0] base_early;
    logic [14:0] base_middle;
    logic [14:0] base_late;
    logic        negate_early;
    logic        negate_middle;
    logic        negate_late;
    logic [15:0] interp_magnitude;
    logic [15:0] interp;

    logic [15:0] held_a;
    logic [15:0] held_b;
    logic [15:0] cosine;
    logic signed [15:0] mixer_a;
    logic signed [15:0] mixer_b;
    logic signed [15:0] aux_a;
    logic signed [15:0] aux_b;

    // Keep the full products, although the rounding reads only their upper bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] mixer_product;
    logic signed [31:0] aux_product;
    logic [15:0] gain_sum;
    logic [16:0] windowed;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        stage_integ1;
    logic        stage_integ2;
    logic        stage_comb1;
    logic        stage_comb2;
    logic [27:0] mixer_out;
    logic [3:0][27:0] integ1;
    logic [3:0][27:0] integ2;
    logic [3:0][27:0] delay1;
    logic [3:0][27:0] delay2;
    logic [27:0] comb_diff;
    logic signed [27:0] comb_out;
    logic [15:0] decimated;

    logic [14:0] window_gain;
    logic        window_pending;
    logic        window_load;
    logic [1:0]  window_count;
    logic        mul_valid;
    logic [1:0]  mul_chan;
    logic        sum_valid;
    logic [1:0]  sum_chan;
    logic        product_valid;
    logic [1:0]  product_chan;
    logic [3:0][15:0] frame;
    logic        sample_valid_q;
    logic [7:0]  index;

    // Register groups behind their own gates, each below the unit's gate
    localparam int G_COUNT       = 0;   // decim_count
    localparam int G_PHASE       = 1;   // phase
    localparam int G_LOOKUP      = 2;   // aux_a, aux_b, base_early, negate_early
    localparam int G_BASE_MIDDLE = 3;   // base_middle, negate_middle
    localparam int G_BASE_LATE   = 4;   // base_late, negate_late
    localparam int G_AUX_PARTIAL = 5;   // partial products of the interpolation and window multiplier
    localparam int G_AUX_PRODUCT = 6;   // its product
    localparam int G_HELD        = 7;   // held_a, held_b
    localparam int G_MIXER_B     = 8;   // mixer_b
    localparam int G_COSINE      = 9;   // cosine
    localparam int G_INTEG       = 10;  // integ1, integ2
    localparam int G_COMB        = 11;  // delay1, comb_diff, delay2
    localparam int G_GAIN        = 12;  // window_gain
    localparam int G_WINDOW      = 13;  // window control and sample index
    localparam int G_FRAME       = 14;  // frame
    localparam int GROUPS        = 15;

    logic [GROUPS-1:0] group_enable;
    logic [GROUPS-1:0] group_work;
    logic [GROUPS-1:0] group_clk;

    // Take a pair only while the lane collects, never in the step_start cycle
    assign take = pair_valid & run & ~step_start;

    // Keep the gate open while any pipeline stage or the window holds work
    assign gate_enable_next = take
                            | step_start
                            | start
                            | (|pipe[9:1])
                            | (|decim_pipe[11:10])
                            | window_pending
                            | mul_valid
                            | sum_valid
                            | (product_valid & (product_chan == 2'd3));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
            step_clear <= 1'b0;
            gate_enable <= 1'b0;
        end else begin
            start <= take;
            step_clear <= step_start;
            gate_enable <= gate_enable_next;
        end
    end

    // Latch the step settings on the free-running clock, behind a gate of their own opened by step_start.
    // The unit's gate opens only a cycle after step_start, and the settings may change then.
    spd_clock_gate u_step_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (step_start),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (step_start) begin
            offset <= set_offset;
            decim <= set_decim;
        end
    end

    // Check that the settings are clocked only in reset or by step_start, and that step_start finds the gate
    // open
    step_clock_follows_start: assert property (@(posedge step_clk) disable iff (rst_n !== 1'b1 || scan_en)
        (!rst_n | step_start) !== 1'b0);

    spd_clock_gate u_zoom_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Group gates, each enabled by the cycles in which its registers load or are cleared by step_clear.
    // A group that loads every cycle while pairs stream (the mixer operand and pipeline registers, pipe and
    // decim_pipe) stays on the unit's clock. The base and multiplier stages copy a register that changed
    // only in the cycle before, so they are clocked one and two cycles after it.
    assign group_enable[G_COUNT]       = start | step_clear;
    assign group_enable[G_PHASE]       = pipe[1] | step_clear;
    assign group_enable[G_LOOKUP]      = start | pipe[1] | window_load;
    assign group_enable[G_BASE_MIDDLE] = pipe[1] | pipe[2];
    assign group_enable[G_BASE_LATE]   = pipe[2] | pipe[3];
    assign group_enable[G_AUX_PARTIAL] = pipe[1] | pipe[2] | mul_valid;
    assign group_enable[G_AUX_PRODUCT] = pipe[2] | pipe[3] | sum_valid;
    assign group_enable[G_HELD]        = pipe[2];
    assign group_enable[G_MIXER_B]     = pipe[3] | pipe[5];
    assign group_enable[G_COSINE]      = pipe[4];
    assign group_enable[G_INTEG]       = (|pipe[10:6]) | step_clear;
    assign group_enable[G_COMB]        = (|decim_pipe[12:8]) | step_clear;
    assign group_enable[G_GAIN]        = decim_pipe[2];
    assign group_enable[G_WINDOW]      = decim_pipe[9] | window_load | mul_valid | sum_valid | product_valid
                                       | sample_valid_q | step_clear;
    assign group_enable[G_FRAME]       = (|decim_pipe[12:9]) | product_valid;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group_gate
        spd_clock_gate u_gate (
            .clk         (gated_clk),
            .rst_n       (rst_n),
            .enable      (group_enable[group]),
            .test_enable (scan_en),
            .gated_clk   (group_clk[group])
        );
    end

    // The work of each group, as its registers read it: the terms that load a register or clear it. A copying
    // stage works in the cycles after the register it copies has loaded for a pair or a window product, and
    // its copy is read only then: the base at the pair's mixer slots, the product at the interpolation and at
    // product_valid.
    assign group_work[G_COUNT]       = step_clear | start;
    assign group_work[G_PHASE]       = step_clear | pipe[1];
    assign group_work[G_LOOKUP]      = start | cosine_lookup | window_load;
    assign group_work[G_BASE_MIDDLE] = pipe[1] | pipe[2];
    assign group_work[G_BASE_LATE]   = pipe[2] | pipe[3];
    assign group_work[G_AUX_PARTIAL] = pipe[1] | pipe[2] | mul_valid;
    assign group_work[G_AUX_PRODUCT] = pipe[2] | pipe[3] | sum_valid;
    assign group_work[G_HELD]        = pipe[2];
    assign group_work[G_MIXER_B]     = pipe[3] | (pipe[5] & ~pipe[4]);
    assign group_work[G_COSINE]      = pipe[4] & ~pipe[3];
    assign group_work[G_INTEG]       = step_clear | stage_integ1 | stage_integ2;
    assign group_work[G_COMB]        = step_clear | stage_comb1 | stage_comb2;
    assign group_work[G_GAIN]        = decim_pipe[2];
    assign group_work[G_WINDOW]      = step_clear | decim_pipe[9] | window_load | mul_valid | sum_valid
                                     | product_valid | sample_valid_q;
    assign group_work[G_FRAME]       = (|decim_pipe[12:9]) | product_valid;

    // Check each group both ways: its clock has no edge without its work, and its work finds both its own
    // gate and the unit's gate open
    for (genvar group = 0; group < GROUPS; group++) begin : g_group_check
        group_clock_follows_work: assert property (@(posedge group_clk[group])
            disable iff (rst_n !== 1'b1 || scan_en)
            (!rst_n | group_work[group]) !== 1'b0);

        group_work_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
            group_work[group] |-> (gate_enable & group_enable[group]));
    end

    // Check that the clock runs only in reset or while a pair, a window product or a step restart is in
    // flight. The sampled reset is still low on the edge that releases the synchronized reset, and an
    // unknown state before the first reset is passed over.
    zoom_clock_follows_work: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1 || scan_en)
        (!rst_n | start | step_clear | (|pipe) | (|decim_pipe) | window_pending | mul_valid | sum_valid
         | product_valid | sample_valid_q) !== 1'b0);

    // Track each pair through the slots
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe <= '0;
            decim_pipe <= '0;
        end else begin
            pipe <= {pipe[9:1], start} & {10{~step_clear}};
            decim_pipe <= {decim_pipe[11:1], start & decim_last} & {12{~step_clear}};
        end
    end

    // Count pairs within one decimation
    assign decim_last = decim_count == 6'(decim - 7'd1);

    always_ff @(posedge group_clk[G_COUNT] or negedge rst_n) begin
        if (!rst_n) begin
            decim_count <= 6'd0;
        end else if (step_clear) begin
            decim_count <= 6'd0;
        end else if (start) begin
            decim_count <= decim_last ? 6'd0 : decim_count + 6'd1;
        end
    end

    // Derive S = ceil(log2(R * R))
    assign shift = 4'd6
                 + 4'(decim > 7'd8)
                 + 4'(decim > 7'd11)
                 + 4'(decim > 7'd16)
                 + 4'(decim > 7'd22)
                 + 4'(decim > 7'd32)
                 + 4'(decim > 7'd45);

    // Advance the NCO after both lookups of a pair
    always_ff @(posedge group_clk[G_PHASE]) begin
        if (step_clear) begin
            phase <= 32'd0;
        end else if (pipe[1]) begin
            phase <= phase + offset;
        end
    end

    // Fold the phase into the quarter wave, sine in slot 0 and cosine in slot 1
    assign quadrant = phase[31:30];
    assign cosine_lookup = pipe[1];
    assign position = phase[29:14] ^ {16{quadrant[0] ^ cosine_lookup}};
    assign negate = cosine_lookup ? (quadrant[1] ^ quadrant[0]) : ~quadrant[1];

    // Fold the sample index into the quarter wave for the window
    assign window_address = index[6] ? {1'b0, index[5:0]} : 7'd64 - {1'b0, index[5:0]};

    assign table_index = (start | cosine_lookup) ? {1'b0, position[15:10]} : window_address;

    spd_zoom_sine_table u_table (
        .index (table_index),
        .value (table_value),
        .slope (table_slope)
    );

    // Load the interpolation and window multiplier
    // The window takes the slots that no interpolation needs.
    assign window_load = window_pending & ~start & ~cosine_lookup;

    always_ff @(posedge group_clk[G_LOOKUP]) begin
        if (start | cosine_lookup) begin
            aux_a <= {6'd0, table_slope};
            aux_b <= {6'd0, position[9:0]};
            base_early <= table_value;
            negate_early <= negate;
        end else if (window_load) begin
            aux_a <= frame[window_count];
            aux_b <= {1'b0, window_gain};
        end
    end

    // Delay the table value and sign to meet their product
    always_ff @(posedge group_clk[G_BASE_MIDDLE]) begin
        base_middle <= base_early;
        negate_middle <= negate_early;
    end

    always_ff @(posedge group_clk[G_BASE_LATE]) begin
        base_late <= base_middle;
        negate_late <= negate_middle;
    end

    spd_zoom_multiplier u_aux_multiplier (
        .partial_clk  (group_clk[G_AUX_PARTIAL]),
        .product_clk  (group_clk[G_AUX_PRODUCT]),
        .multiplicand (aux_a),
        .multiplier   (aux_b),
        .product      (aux_product)
    );

    // Round the interpolation and apply the quadrant sign
    assign interp_magnitude = {1'b0, base_late} + {6'd0, aux_product[19:10]} + {15'd0, aux_product[9]};
    assign interp = negate_late ? -interp_magnitude : interp_magnitude;

    // Capture the pair before the input stage can replace it
    always_ff @(posedge group_clk[G_HELD]) begin
        if (pipe[2]) begin
            held_a <= pair_a;
            held_b <= pair_b;
        end
    end

    // Feed the mixer with A and B times -sin, then times cos
    always_ff @(posedge gated_clk) begin
        if (pipe[3]) begin
            mixer_a <= held_a;
        end else if (pipe[4]) begin
            mixer_a <= held_b;
        end else if (pipe[5]) begin
            mixer_a <= held_a;
        end else if (pipe[6]) begin
            mixer_a <= held_b;
        end
    end

    always_ff @(posedge group_clk[G_MIXER_B]) begin
        if (pipe[3]) begin
            mixer_b <= interp;
        end else if (pipe[5] & ~pipe[4]) begin
            mixer_b <= cosine;
        end
    end

    always_ff @(posedge group_clk[G_COSINE]) begin
        if (pipe[4] & ~pipe[3]) begin
            cosine <= interp;
        end
    end

    spd_zoom_multiplier u_mixer_multiplier (
        .partial_clk  (gated_clk),
        .product_clk  (gated_clk),
        .multiplicand (mixer_a),
        .multiplier   (mixer_b),
        .product      (mixer_product)
    );

    // Select the active CIC stages, each for four channels in the order A im, B im, A re, B re
    assign stage_integ1 = |pipe[9:6];
    assign stage_integ2 = |pipe[10:7];
    assign stage_comb1 = |decim_pipe[11:8];
    assign stage_comb2 = |decim_pipe[12:9];

    // Round the mixer product to 16 bits as the integrator input
    assign mixer_out = 28'(signed'(mixer_product[31:15])) + 28'(mixer_product[14]);

    // Integrate every pair and comb every R pairs
    // Each register ring rotates once per channel. Entry 0 holds the channel due next and entry 3 the
    // one just updated, so no stage needs a read multiplexer.
    always_ff @(posedge group_clk[G_INTEG]) begin
        if (step_clear) begin
            integ1 <= '0;
            integ2 <= '0;
        end else begin
            if (stage_integ1) begin
                integ1 <= {integ1[0] + mixer_out, integ1[3:1]};
            end
            if (stage_integ2) begin
                integ2 <= {integ2[0] + integ1[3], integ2[3:1]};
            end
        end
    end

    always_ff @(posedge group_clk[G_COMB]) begin
        if (step_clear) begin
            delay1 <= '0;
            delay2 <= '0;
        end else begin
            if (stage_comb1) begin
                delay1 <= {integ2[3], delay1[3:1]};
            end
            if (stage_comb2) begin
                delay2 <= {comb_diff, delay2[3:1]};
            end
        end
    end

    always_ff @(posedge group_clk[G_COMB]) begin
        if (stage_comb1) begin
            comb_diff <= integ2[3] - delay1[0];
        end
    end

    assign comb_out = comb_diff - delay2[0];
    assign decimated = 16'(comb_out >>> shift);

    // Compute W(t) from the table while the table is free
    assign gain_sum = (index[7] ^ index[6]) ? 16'd32768 + {1'b0, table_value} : 16'd32768 - {1'b0, table_value};

    always_ff @(posedge group_clk[G_GAIN]) begin
        if (decim_pipe[2]) begin
            window_gain <= gain_sum[15:1];
        end
    end

    // Issue the four window products
    // A sample that would leave after a step_start belongs to the old step, so it is dropped.
    always_ff @(posedge group_clk[G_WINDOW] or negedge rst_n) begin
        if (!rst_n) begin
            window_pending <= 1'b0;
            window_count <= 2'd0;
            mul_valid <= 1'b0;
            mul_chan <= 2'd0;
            sum_valid <= 1'b0;
            sum_chan <= 2'd0;
            product_valid <= 1'b0;
            product_chan <= 2'd0;
            sample_valid_q <= 1'b0;
        end else if (step_clear) begin
            window_pending <= 1'b0;
            window_count <= 2'd0;
            mul_valid <= 1'b0;
            mul_chan <= 2'd0;
            sum_valid <= 1'b0;
            sum_chan <= 2'd0;
            product_valid <= 1'b0;
            product_chan <= 2'd0;
            sample_valid_q <= 1'b0;
        end else begin
            if (decim_pipe[9]) begin
                window_pending <= 1'b1;
            end else if (window_load && window_count == 2'd3) begin
                window_pending <= 1'b0;
            end
            if (window_load) begin
                window_count <= window_count + 2'd1;
            end
            mul_valid <= window_load;
            mul_chan <= window_count;
            sum_valid <= mul_valid;
            sum_chan <= mul_chan;
            product_valid <= sum_valid;
            product_chan <= sum_chan;
            sample_valid_q <= product_valid & (product_chan == 2'd3) & ~step_start;
        end
    end

    // Round the window products into the frame word, over the decimated values
    assign windowed = aux_product[31:15] + 17'(aux_product[14]);

    always_ff @(posedge group_clk[G_FRAME]) begin
        for (int chan = 0; chan < 4; chan++) begin
            if (decim_pipe[9 + chan]) begin
                frame[chan] <= decimated;
            end
        end
        if (product_valid) begin
            frame[product_chan] <= windowed[15:0];
        end
    end

    // Count samples within the frame
    always_ff @(posedge group_clk[G_WINDOW] or negedge rst_n) begin
        if (!rst_n) begin
            index <= 8'd0;
        end else if (step_clear) begin
            index <= 8'd0;
        end else if (sample_valid_q) begin
            index <= index + 8'd1;
        end
    end

    assign sample_valid = sample_valid_q;
    assign sample_index = index;
    assign sample_data = {frame[1], frame[3], frame[0], frame[2]};

endmodule
