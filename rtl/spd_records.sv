// Record buffer and output arbiter

module spd_records #(
    parameter int LANES = 2,
    parameter bit IDLE_GATES = 1'b0
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [LANES-1:0]     record_valid,
    output logic [LANES-1:0]     record_ready,
    input  logic [LANES*128-1:0] record_data,
    output logic [63:0]          spur_tdata,
    output logic                 spur_tvalid,
    input  logic                 spur_tready,
    output logic                 spur_tlast,
    output logic                 empty
);

    localparam int LANE_BITS = (LANES > 2) ? 2 : 1;
    localparam int ENTRIES = 2 ** LANE_BITS;

    logic [LANES-1:0] push;
    logic [ENTRIES-1:0] pop;
    logic [1:0]       fill [LANES];
    logic [1:0]       fill_next [LANES];
    logic [LANES-1:0] write_slot;
    logic [LANES-1:0] read_slot;
    logic [LANES-1:0] waiting;
    logic [127:0]     head [ENTRIES];
    logic [LANES-1:0] slot_enable [2];
    logic [LANES-1:0] slot_clk [2];
    logic [127:0]     slot_word [LANES][2];

    logic                 beat_free;
    logic                 second_beat;
    logic                 second_beat_next;
    logic [LANE_BITS-1:0] grant;
    logic [LANE_BITS-1:0] pick;
    logic                 pick_valid;
    logic [LANE_BITS-1:0] last_grant;
    logic                 load_beat;
    logic [63:0]          beat_data;
    logic                 tvalid_next;
    logic                 holding;
    logic                 holding_next;
    logic                 beat_clk;
    logic                 control_clk;

    // Clock of the buffer control and the arbiter. With IDLE_GATES it runs only while a record is offered,
    // held or sent. Without holding, the buffers are empty and no beat is valid, so every flop holds.
    if (IDLE_GATES) begin : g_control_gate
        logic control_enable;
        logic control_work;

        assign control_enable = holding | (|record_valid) | (|record_ready);

        spd_clock_gate u_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (control_enable),
            .test_enable (scan_en),
            .gated_clk   (control_clk)
        );

        // Check both ways: no edge without a record offered, buffered or on the port, and each of these
        // finds the gate open
        always_comb begin
            control_work = spur_tvalid | second_beat | (|record_valid) | (|record_ready);
            for (int lane = 0; lane < LANES; lane++) begin
                control_work = control_work | (fill[lane] != 2'd0) | slot_enable[0][lane] | slot_enable[1][lane];
            end
        end

        control_clock_follows_work: assert property (@(posedge control_clk) disable iff (rst_n !== 1'b1 || scan_en)
            (!rst_n | control_work) !== 1'b0);

        control_work_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
            control_work |-> control_enable);
    end else begin : g_free_clock
        assign control_clk = clk;
    end

    // Lane side: ready is raised a cycle after valid, so each slot's gate opens only for a hand-over
    for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
        assign push[lane] = record_valid[lane] & record_ready[lane];
        assign waiting[lane] = fill[lane] != 2'd0;
        assign head[lane] = slot_word[lane][read_slot[lane]];
        assign fill_next[lane] = fill[lane] + 2'(push[lane]) - 2'(pop[lane]);

        always_ff @(posedge control_clk or negedge rst_n) begin
            if (!rst_n) begin
                fill[lane] <= '0;
                write_slot[lane] <= 1'b0;
                read_slot[lane] <= 1'b0;
                record_ready[lane] <= 1'b0;
                slot_enable[0][lane] <= 1'b0;
                slot_enable[1][lane] <= 1'b0;
            end else begin
                fill[lane] <= fill_next[lane];
                write_slot[lane] <= write_slot[lane] ^ push[lane];
                read_slot[lane] <= read_slot[lane] ^ pop[lane];
                record_ready[lane] <= record_valid[lane] & ~push[lane] & (fill_next[lane] != 2'd2);
                slot_enable[0][lane] <= record_valid[lane] & ~push[lane] & (fill_next[lane] != 2'd2)
                                        & ~(write_slot[lane] ^ push[lane]);
                slot_enable[1][lane] <= record_valid[lane] & ~push[lane] & (fill_next[lane] != 2'd2)
                                        & (write_slot[lane] ^ push[lane]);
            end
        end

        for (genvar slot = 0; slot < 2; slot++) begin : g_slot
            spd_clock_gate u_slot_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (slot_enable[slot][lane]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk[slot][lane])
            );

            logic [127:0] word;

            always_ff @(posedge slot_clk[slot][lane]) begin
                word <= record_data[128*lane +: 128];
            end

            assign slot_word[lane][slot] = word;
        end
    end

    // Give every value of a lane index a head word, so that the one-bit index of one lane stays in range.
    // The entries past the last lane read zero and are never picked.
    for (genvar entry = LANES; entry < ENTRIES; entry++) begin : g_no_lane
        assign head[entry] = '0;
    end

    // Round-robin pick, starting after the lane granted last. The index into waiting stays below LANES,
    // since last_grant is unsigned and the sum is taken modulo LANES. The index is left uncast, because a
    // cast to LANE_BITS changes the two-lane netlist.
    always_comb begin
        pick = last_grant;
        pick_valid = 1'b0;
        for (int offset = LANES; offset >= 1; offset--) begin
            if (waiting[(int'(last_grant) + offset) % LANES]) begin
                pick = LANE_BITS'((int'(last_grant) + offset) % LANES);
                pick_valid = 1'b1;
            end
        end
    end

    // Output beat: beat 0 of a new record, or beat 1 of the granted one
    assign beat_free = ~spur_tvalid | spur_tready;
    assign load_beat = beat_free & (second_beat | pick_valid);
    assign beat_data = second_beat ? head[grant][127:64] : head[pick][63:0];
    assign second_beat_next = load_beat ? ~second_beat : second_beat;
    assign tvalid_next = load_beat | (spur_tvalid & ~spur_tready);

    always_comb begin
        pop = '0;
        if (load_beat & second_beat) begin
            pop[grant] = 1'b1;
        end
    end

    always_comb begin
        holding_next = tvalid_next | second_beat_next;
        for (int lane = 0; lane < LANES; lane++) begin
            holding_next = holding_next | (fill_next[lane] != 2'd0);
        end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            spur_tvalid <= 1'b0;
            second_beat <= 1'b0;
            grant <= '0;
            last_grant <= LANE_BITS'(LANES - 1);
            holding <= 1'b0;
        end else begin
            spur_tvalid <= tvalid_next;
            second_beat <= second_beat_next;
            holding <= holding_next;
            if (load_beat & ~second_beat) begin
                grant <= pick;
                last_grant <= pick;
            end
        end
    end

    // Beat register, clocked only while a record is held
    spd_clock_gate u_beat_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (holding),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            spur_tlast <= 1'b0;
        end else if (load_beat) begin
            spur_tlast <= second_beat;
        end
    end

    always_ff @(posedge beat_clk) begin
        if (load_beat) begin
            spur_tdata <= beat_data;
        end
    end

    assign empty = ~holding;

    // Check that the grant names a lane. The pick is either last_grant or a lane number modulo LANES, grant
    // and last_grant load only the pick, and last_grant resets to the last lane.
    grant_names_lane: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        ((32'(grant) < LANES) && (32'(last_grant) < LANES) && (!pick_valid || 32'(pick) < LANES)) !== 1'b0);

endmodule
