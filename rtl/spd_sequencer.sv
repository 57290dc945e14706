// Sweep sequencer

module spd_sequencer #(
    parameter int LANES = 2,
    parameter bit IDLE_GATES = 1'b0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              sweep_start,
    input  logic              sweep_abort,
    input  logic              mbist_active,
    input  logic              mbist_rise,
    input  logic [4:0]        offsets,
    input  logic [6:0]        decim,
    input  logic [12:0]       frames,
    input  logic [15:0]       fraction,
    input  logic [12:0]       threshold,
    input  logic [31:0]       floor,
    input  logic [7:0]        band,
    input  logic [16*32-1:0]  offset_table,
    input  logic [LANES-1:0]  lane_done,
    input  logic              records_empty,
    output logic              step_start,
    output logic [LANES-1:0]  lane_enable,
    output logic              lane_abort,
    output logic [LANES*4-1:0]  set_index,
    output logic [LANES*32-1:0] set_offset,
    output logic [6:0]        set_decim,
    output logic [12:0]       set_frames,
    output logic [15:0]       set_fraction,
    output logic [12:0]       set_threshold,
    output logic [31:0]       set_floor,
    output logic [7:0]        set_band,
    output logic              busy,
    output logic [3:0]        step,
    output logic              done_set,
    output logic              mbist_abort_set
);

    typedef enum logic [2:0] {
        IDLE,
        LATCH,
        START,
        RUN,
        DRAIN,
        FLUSH
    } state_t;

    state_t state;
    state_t state_next;
    logic [4:0] sweep_count;
    logic stop;
    logic step_finished;
    logic last_step;
    logic latch_enable;
    logic settings_clk;
    logic [5:0] next_base;
    logic control_clk;

    // Stop requests only matter during a sweep
    assign stop = busy & (sweep_abort | mbist_rise);
    assign step_finished = &(lane_done | ~lane_enable);
    assign next_base = 6'(LANES) * (6'(step) + 6'd1);
    assign last_step = next_base >= 6'(sweep_count);
    assign done_set = (state == DRAIN) & records_empty & ~stop;
    assign mbist_abort_set = busy & mbist_rise;

    // Next state
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (sweep_start & ~sweep_abort & ~mbist_active) begin
                    state_next = LATCH;
                end
            end
            LATCH: begin
                state_next = START;
            end
            START: begin
                state_next = RUN;
            end
            RUN: begin
                if (step_finished) begin
                    state_next = last_step ? DRAIN : LATCH;
                end
            end
            DRAIN: begin
                if (records_empty) begin
                    state_next = IDLE;
                end
            end
            default: begin
                if (records_empty & (&lane_done)) begin
                    state_next = IDLE;
                end
            end
        endcase
        if (stop) begin
            state_next = FLUSH;
        end
    end

    // Clock of the sweep control. With IDLE_GATES it runs only during a sweep and for its start strobe, since
    // outside a sweep the state stays IDLE and the other flops hold.
    if (IDLE_GATES) begin : g_control_gate
        logic control_enable;
        logic control_work;

        assign control_enable = busy | sweep_start;

        spd_clock_gate u_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (control_enable),
            .test_enable (scan_en),
            .gated_clk   (control_clk)
        );

        // Check both ways: no edge without a sweep or its start, and a sweep or start finds the gate open
        assign control_work = (state != IDLE) | sweep_start | latch_enable | step_start | lane_abort;

        control_clock_follows_work: assert property (@(posedge control_clk) disable iff (rst_n !== 1'b1 || scan_en)
            (!rst_n | control_work) !== 1'b0);

        control_work_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
            control_work |-> control_enable);
    end else begin : g_free_clock
        assign control_clk = clk;
    end

    // Sweep control
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            busy <= 1'b0;
            step <= '0;
            sweep_count <= 5'd1;
            latch_enable <= 1'b0;
            step_start <= 1'b0;
            lane_abort <= 1'b0;
        end else begin
            state <= state_next;
            busy <= state_next != IDLE;
            if (state == IDLE && state_next == LATCH) begin
                step <= '0;
                sweep_count <= offsets;
            end else if (state == RUN && state_next == LATCH) begin
                step <= step + 4'd1;
            end
            latch_enable <= state_next == LATCH;
            step_start <= state_next == START;
            lane_abort <= stop;
        end
    end

    // Latch the step's settings ahead of its start pulse
    spd_clock_gate u_settings_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (latch_enable),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            set_decim <= 7'd8;
            set_frames <= 13'd1;
            set_fraction <= '0;
            set_threshold <= '0;
            set_floor <= '0;
            set_band <= 8'd128;
        end else begin
            set_decim <= decim;
            set_frames <= frames;
            set_fraction <= fraction;
            set_threshold <= threshold;
            set_floor <= floor;
            set_band <= band;
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_settings
        logic [5:0] index;

        assign index = 6'(LANES) * 6'(step) + 6'(lane);

        always_ff @(posedge settings_clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_enable[lane] <= 1'b0;
                set_index[4*lane +: 4] <= '0;
                set_offset[32*lane +: 32] <= '0;
            end else begin
                lane_enable[lane] <= index < 6'(sweep_count);
                set_index[4*lane +: 4] <= index[3:0];
                set_offset[32*lane +: 32] <= offset_table[32*index[3:0] +: 32];
            end
        end
    end

endmodule
