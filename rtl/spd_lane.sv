// Lane: frame buffers, FFT and product engine, accumulate unit and coherence test

module spd_lane #(
    parameter int LANE = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         step_start,
    input  logic         lane_enable,
    input  logic         abort,
    input  logic [3:0]   set_index,
    input  logic [12:0]  set_frames,
    input  logic [15:0]  set_fraction,
    input  logic [12:0]  set_threshold,
    input  logic [31:0]  set_floor,
    input  logic [7:0]   set_band,
    output logic         want_samples,
    output logic         lane_done,
    output logic         frame_dropped,
    input  logic         sample_valid,
    input  logic [7:0]   sample_index,
    input  logic [63:0]  sample_data,
    output logic         record_valid,
    input  logic         record_ready,
    output logic [127:0] record_data,
    input  logic         mem_hold_next,
    input  logic         bist_en,
    input  logic [3:0]   bist_men,
    input  logic         bist_wen,
    input  logic [7:0]   bist_addr,
    input  logic [63:0]  bist_din,
    output logic [255:0] bist_dout
);

    // Memory order in the per-memory vectors: 0 ping, 1 pong, 2 cross, 3 mag
    localparam int PING = 0;
    localparam int PONG = 1;
    localparam int CROSS = 2;
    localparam int MAG = 3;

    logic               mem_hold;
    logic               lane_clk;
    logic               engine_clk;
    logic               lane_gate_enable;
    logic               lane_work;
    logic               engine_gate_enable;
    logic               fft_clk;
    logic               accum_clk;
    logic               test_clk;
    logic               fft_gate_enable;
    logic               accum_gate_enable;
    logic               test_gate_enable;
    logic               lane_done_next;
    logic               start;
    logic               finish;

    logic [3:0]         index_q;
    logic [12:0]        frames_q;
    logic [15:0]        fraction_q;
    logic [12:0]        threshold_q;
    logic [31:0]        floor_q;
    logic [7:0]         band_q;

    logic               fill_sel;
    logic               engine_sel;
    logic [12:0]        frames_taken;
    logic               first_q;
    logic               test_pending;
    logic               testing;
    logic               engine_start_q;
    logic               test_start_q;
    logic               accept;
    logic               complete;
    logic               engine_idle;
    logic               take;
    logic               take_last;
    logic               test_start;
    logic [63:0]        zoom_word;

    logic [3:0]         men_q;
    logic [3:0]         wen_q;
    logic [7:0]         addr_q [4];
    logic [3:0]         men_next;
    logic [3:0]         wen_next;
    logic [7:0]         addr_next [4];
    logic [1:0]         zoom_q;
    logic [1:0]         zoom_next;
    logic [3:0]         capture_enable;
    logic [3:0]         memory_clk;
    logic [3:0]         capture_clk;
    logic [63:0]        dout [4];
    logic [63:0]        din [4];
    logic [63:0]        ping_word;
    logic [63:0]        pong_word;
    logic [63:0]        cross_word;
    logic [63:0]        mag_word;

    logic               fft_busy;
    logic               fft_men;
    logic               fft_wen;
    logic [7:0]         fft_addr;
    logic [63:0]        fft_din;
    logic [63:0]        frame_word;
    logic               fft_mul_load;
    logic signed [16:0] fft_a_re;
    logic signed [16:0] fft_a_im;
    logic signed [16:0] fft_b_re;
    logic signed [16:0] fft_b_im;
    logic               product_ahead;
    logic [7:0]         product_bin;
    logic signed [19:0] product_re;
    logic signed [19:0] product_im;

    logic               accum_busy;
    logic               accum_men;
    logic               accum_wen;
    logic [7:0]         accum_addr;

    logic               test_busy;
    logic               test_mag_men;
    logic [7:0]         test_mag_addr;
    logic               test_cross_men;
    logic [7:0]         test_cross_addr;
    logic               test_mul_load;
    logic signed [16:0] test_a_re;
    logic signed [16:0] test_a_im;
    logic signed [16:0] test_b_re;
    logic signed [16:0] test_b_im;

    logic               mul_load;
    logic signed [16:0] mul_a_re;
    logic signed [16:0] mul_a_im;
    logic signed [16:0] mul_b_re;
    logic signed [16:0] mul_b_im;
    logic signed [34:0] mul_re;
    logic signed [34:0] mul_im;

    // Step control. The lane gate also opens for the step start pulse, which the sequencer
    // registers, so that a stopped lane latches its settings on the same edge as its zoom unit.
    assign start = step_start & lane_enable & ~abort;
    assign lane_done_next = abort ? 1'b1 : start ? 1'b0 : finish ? 1'b1 : lane_done;

    // Keep the lane clock running only while the lane has work in flight. A lane that waits for
    // samples is stopped, and each sample reopens the gate for its own cycle through sample_valid,
    // which the zoom unit registers.
    assign lane_work = accept | take | test_start | test_pending | testing | engine_start_q | test_start_q
                     | fft_busy | accum_busy | test_busy | engine_gate_enable
                     | (|men_q) | (|capture_enable) | frame_dropped;

    // Both gates are open during reset, so that every flop behind them sees the reset with a
    // running clock even in a simulation that starts with the reset already low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_gate_enable <= 1'b1;
        end else begin
            lane_gate_enable <= (~lane_done_next & lane_work) | bist_en;
        end
    end

    // Register the memory hold-off beside the lane's memories, on the free-running clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_hold <= 1'b0;
        end else begin
            mem_hold <= mem_hold_next;
        end
    end

    spd_clock_gate u_lane_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (lane_gate_enable | step_start | abort | sample_valid),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Check that the lane clock stops within one edge of the lane's last work or reset. The enable is
    // computed from the cycle before, so one edge after the last access or busy cycle is allowed. As in
    // every check below, an unknown state before the first reset is passed over.
    let lane_busy = !rst_n | step_start | abort | sample_valid | bist_en | mem_hold | (|men_q)
                  | (|capture_enable) | engine_gate_enable | engine_start_q | test_start_q | test_pending
                  | testing | frame_dropped;

    lane_clock_follows_work: assert property (@(posedge lane_clk) disable iff (rst_n !== 1'b1 || scan_en)
        (lane_busy | $past(lane_busy)) !== 1'b0);

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_done <= 1'b1;
            want_samples <= 1'b0;
        end else begin
            lane_done <= lane_done_next;
            if (abort) begin
                want_samples <= 1'b0;
            end else if (step_start) begin
                want_samples <= lane_enable;
            end else if (take_last) begin
                want_samples <= 1'b0;
            end
        end
    end

    // Latch the step settings
    always_ff @(posedge lane_clk) begin
        if (start) begin
            index_q <= set_index;
            frames_q <= set_frames;
            fraction_q <= set_fraction;
            threshold_q <= set_threshold;
            floor_q <= set_floor;
            band_q <= set_band;
        end
    end

    // Frame acceptance
    assign accept = sample_valid & want_samples;
    assign complete = accept & (sample_index == 8'd255);
    assign engine_idle = ~engine_start_q & ~fft_busy & ~accum_busy;
    assign take = complete & engine_idle;
    assign take_last = take & (frames_taken + 13'd1 == frames_q);
    assign test_start = test_pending & engine_idle;
    assign finish = testing & ~test_start_q & ~test_busy;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_sel <= 1'b0;
            engine_sel <= 1'b0;
            frames_taken <= 13'd0;
            first_q <= 1'b0;
            test_pending <= 1'b0;
            testing <= 1'b0;
            engine_start_q <= 1'b0;
            test_start_q <= 1'b0;
            frame_dropped <= 1'b0;
        end else if (abort) begin
            test_pending <= 1'b0;
            testing <= 1'b0;
            engine_start_q <= 1'b0;
            test_start_q <= 1'b0;
            frame_dropped <= 1'b0;
        end else begin
            if (start) begin
                fill_sel <= 1'b0;
                frames_taken <= 13'd0;
            end else if (take) begin
                fill_sel <= ~fill_sel;
                frames_taken <= frames_taken + 13'd1;
            end
            if (take) begin
                engine_sel <= fill_sel;
                first_q <= frames_taken == 13'd0;
            end
            if (take_last) begin
                test_pending <= 1'b1;
            end else if (test_start) begin
                test_pending <= 1'b0;
            end
            if (test_start) begin
                testing <= 1'b1;
            end else if (finish) begin
                testing <= 1'b0;
            end
            engine_start_q <= take;
            test_start_q <= test_start;
            frame_dropped <= complete & ~engine_idle;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (accept) begin
            zoom_word <= sample_data;
        end
    end

    // Memory requests for the next cycle: zoom writes to the buffer being filled, the engine uses the
    // other one, and the accumulate unit and coherence test share the two banks
    assign zoom_next[PING] = accept & ~fill_sel;
    assign zoom_next[PONG] = accept & fill_sel;

    always_comb begin
        for (int m = PING; m <= PONG; m++) begin
            men_next[m] = zoom_next[m] | (fft_men & (engine_sel == 1'(m)));
            wen_next[m] = zoom_next[m] | fft_wen;
            addr_next[m] = zoom_next[m] ? sample_index : fft_addr;
        end
        men_next[CROSS] = accum_men | test_cross_men;
        wen_next[CROSS] = accum_wen;
        addr_next[CROSS] = test_cross_men ? test_cross_addr : accum_addr;
        men_next[MAG] = accum_men | test_mag_men;
        wen_next[MAG] = accum_wen;
        addr_next[MAG] = test_mag_men ? test_mag_addr : accum_addr;
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= 4'd0;
            capture_enable <= 4'd0;
        end else begin
            men_q <= men_next;
            capture_enable <= (men_q & ~wen_q) | (bist_men & {4{~bist_wen}});
        end
    end

    always_ff @(posedge lane_clk) begin
        wen_q <= wen_next;
        zoom_q <= zoom_next;
        for (int m = 0; m < 4; m++) begin
            addr_q[m] <= addr_next[m];
        end
    end

    // Write data
    assign din[PING] = zoom_q[PING] ? zoom_word : fft_din;
    assign din[PONG] = zoom_q[PONG] ? zoom_word : fft_din;

    // Memories, each clocked only for an access
    for (genvar m = 0; m < 4; m++) begin : g_memory_clock
        spd_clock_gate u_memory_gate (
            .clk         (lane_clk),
            .rst_n       (rst_n),
            .enable      (men_q[m] | bist_men[m]),
            .test_enable (scan_en),
            .gated_clk   (memory_clk[m])
        );

        spd_clock_gate u_capture_gate (
            .clk         (lane_clk),
            .rst_n       (rst_n),
            .enable      (capture_enable[m]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk[m])
        );

        // Check that the memory is clocked only in reset or for an access issued to it
        memory_clock_follows_access: assert property (@(posedge memory_clk[m])
            disable iff (rst_n !== 1'b1 || scan_en) (!rst_n | men_q[m] | bist_men[m]) !== 1'b0);
    end

    // Capture the read words at the memory pins
    always_ff @(posedge capture_clk[PING]) begin
        ping_word <= dout[PING];
    end

    always_ff @(posedge capture_clk[PONG]) begin
        pong_word <= dout[PONG];
    end

    always_ff @(posedge capture_clk[CROSS]) begin
        cross_word <= dout[CROSS];
    end

    always_ff @(posedge capture_clk[MAG]) begin
        mag_word <= dout[MAG];
    end

    assign bist_dout = {mag_word, cross_word, pong_word, ping_word};

    spd_sram u_frame_ping (
        .clk       (memory_clk[PING]),
        .mem_hold  (mem_hold),
        .men       (men_q[PING]),
        .wen       (wen_q[PING]),
        .addr      (addr_q[PING]),
        .din       (din[PING]),
        .dout      (dout[PING]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[PING]),
        .bist_wen  (bist_wen),
        .bist_ren  (~bist_wen),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    spd_sram u_frame_pong (
        .clk       (memory_clk[PONG]),
        .mem_hold  (mem_hold),
        .men       (men_q[PONG]),
        .wen       (wen_q[PONG]),
        .addr      (addr_q[PONG]),
        .din       (din[PONG]),
        .dout      (dout[PONG]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[PONG]),
        .bist_wen  (bist_wen),
        .bist_ren  (~bist_wen),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    spd_sram u_acc_cross (
        .clk       (memory_clk[CROSS]),
        .mem_hold  (mem_hold),
        .men       (men_q[CROSS]),
        .wen       (wen_q[CROSS]),
        .addr      (addr_q[CROSS]),
        .din       (din[CROSS]),
        .dout      (dout[CROSS]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[CROSS]),
        .bist_wen  (bist_wen),
        .bist_ren  (~bist_wen),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    spd_sram u_acc_mag (
        .clk       (memory_clk[MAG]),
        .mem_hold  (mem_hold),
        .men       (men_q[MAG]),
        .wen       (wen_q[MAG]),
        .addr      (addr_q[MAG]),
        .din       (din[MAG]),
        .dout      (dout[MAG]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[MAG]),
        .bist_wen  (bist_wen),
        .bist_ren  (~bist_wen),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // Engine clock, open from a frame take or test start until the units are idle. An abort clears both
    // start registers at the edge that would take the start, so a start under an abort opens nothing.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_gate_enable <= 1'b1;
        end else begin
            engine_gate_enable <= ((take | test_start) & ~abort) | engine_start_q | test_start_q | fft_busy | accum_busy | test_busy;
        end
    end

    spd_clock_gate u_engine_gate (
        .clk         (lane_clk),
        .rst_n       (rst_n),
        .enable      (engine_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Check that the engine clock stops within one edge of the engine's last busy cycle or reset
    let engine_busy = !rst_n | engine_start_q | test_start_q | fft_busy | accum_busy | test_busy;

    engine_clock_follows_work: assert property (@(posedge engine_clk) disable iff (rst_n !== 1'b1 || scan_en)
        (engine_busy | $past(engine_busy)) !== 1'b0);

    // Unit clocks below the engine clock: the transform, the accumulate unit and the coherence test each
    // run only on their own work. Each enable is the unit's busy term or its start term, which is also its
    // clear; an abort clears a unit's state only while it is busy, when its gate is open. The accumulate
    // unit starts on each product the transform announces, and the test's busy term holds its record slot,
    // so its gate stays open while the record buffer holds a record back. Each enable is taken in the cycle
    // before the edge that it lets through, as the gate cell latches it while the clock is low.
    assign fft_gate_enable = fft_busy | engine_start_q;
    assign accum_gate_enable = accum_busy | product_ahead;
    assign test_gate_enable = test_busy | test_start_q;

    spd_clock_gate u_fft_gate (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .enable      (fft_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (fft_clk)
    );

    spd_clock_gate u_accum_gate (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .enable      (accum_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (accum_clk)
    );

    spd_clock_gate u_test_gate (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .enable      (test_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (test_clk)
    );

    // Check each unit's gate both ways: its clock has no edge without its work, and its work finds both its
    // own gate and the engine gate open
    fft_clock_follows_work: assert property (@(posedge fft_clk) disable iff (rst_n !== 1'b1 || scan_en)
        (!rst_n | fft_gate_enable) !== 1'b0);

    fft_work_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
        (fft_busy | engine_start_q) |-> (engine_gate_enable & fft_gate_enable));

    accum_clock_follows_work: assert property (@(posedge accum_clk) disable iff (rst_n !== 1'b1 || scan_en)
        (!rst_n | accum_gate_enable) !== 1'b0);

    accum_work_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
        (accum_busy | product_ahead) |-> (engine_gate_enable & accum_gate_enable));

    test_clock_follows_work: assert property (@(posedge test_clk) disable iff (rst_n !== 1'b1 || scan_en)
        (!rst_n | test_gate_enable) !== 1'b0);

    test_work_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
        (test_busy | test_start_q) |-> (engine_gate_enable & test_gate_enable));

    assign frame_word = engine_sel ? pong_word : ping_word;

    spd_fft u_fft (
        .clk           (fft_clk),
        .rst_n         (rst_n),
        .abort         (abort),
        .start         (engine_start_q),
        .busy          (fft_busy),
        .frame_men     (fft_men),
        .frame_wen     (fft_wen),
        .frame_addr    (fft_addr),
        .frame_din     (fft_din),
        .frame_word    (frame_word),
        .mul_load      (fft_mul_load),
        .mul_a_re      (fft_a_re),
        .mul_a_im      (fft_a_im),
        .mul_b_re      (fft_b_re),
        .mul_b_im      (fft_b_im),
        .mul_re        (mul_re),
        .mul_im        (mul_im),
        .product_ahead (product_ahead),
        .product_bin   (product_bin),
        .product_re    (product_re),
        .product_im    (product_im)
    );

    // The transform and the test never run together, so the test's load selects the operands
    assign mul_load = fft_mul_load | test_mul_load;
    assign mul_a_re = test_mul_load ? test_a_re : fft_a_re;
    assign mul_a_im = test_mul_load ? test_a_im : fft_a_im;
    assign mul_b_re = test_mul_load ? test_b_re : fft_b_re;
    assign mul_b_im = test_mul_load ? test_b_im : fft_b_im;

    spd_cmul u_cmul (
        .clk     (engine_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (mul_load),
        .a_re    (mul_a_re),
        .a_im    (mul_a_im),
        .b_re    (mul_b_re),
        .b_im    (mul_b_im),
        .re      (mul_re),
        .im      (mul_im)
    );

    // Check that a product changes only three engine cycles after a load, so that the multiplier
    // toggles only for the products that the transform and the test take
    product_follows_load: assert property (@(posedge engine_clk) disable iff (rst_n !== 1'b1)
        $changed(mul_re) || $changed(mul_im) |-> $past(mul_load, 3));

    spd_accum u_accum (
        .clk           (accum_clk),
        .rst_n         (rst_n),
        .abort         (abort),
        .first         (first_q),
        .product_ahead (product_ahead),
        .product_bin   (product_bin),
        .product_re    (product_re),
        .product_im    (product_im),
        .busy          (accum_busy),
        .bank_men      (accum_men),
        .bank_wen      (accum_wen),
        .bank_addr     (accum_addr),
        .cross_word    (cross_word),
        .mag_word      (mag_word[44:0]),
        .cross_din     (din[CROSS]),
        .mag_din       (din[MAG])
    );

    spd_coherence u_coherence (
        .clk          (test_clk),
        .rst_n        (rst_n),
        .abort        (abort),
        .start        (test_start_q),
        .fraction     (fraction_q),
        .threshold    (threshold_q),
        .floor_level  (floor_q),
        .band         (band_q),
        .index        (index_q),
        .frames       (frames_q),
        .busy         (test_busy),
        .mag_men      (test_mag_men),
        .mag_addr     (test_mag_addr),
        .cross_men    (test_cross_men),
        .cross_addr   (test_cross_addr),
        .cross_word   (cross_word),
        .mag_word     (mag_word[44:0]),
        .mul_load     (test_mul_load),
        .mul_a_re     (test_a_re),
        .mul_a_im     (test_a_im),
        .mul_b_re     (test_b_re),
        .mul_b_im     (test_b_im),
        .mul_re       (mul_re[31:0]),
        .mul_im       (mul_im[31:0]),
        .record_valid (record_valid),
        .record_ready (record_ready),
        .record_data  (record_data)
    );

endmodule
