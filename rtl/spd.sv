// Luzonite-SPD top level

module spd #(
    parameter int LANES = 2,
    parameter bit IDLE_GATES = (LANES == 1)
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    input  logic [15:0] phase_a_tdata,
    input  logic        phase_a_tvalid,
    output logic        phase_a_tready,
    input  logic [15:0] phase_b_tdata,
    input  logic        phase_b_tvalid,
    output logic        phase_b_tready,
    output logic [63:0] spur_tdata,
    output logic        spur_tvalid,
    input  logic        spur_tready,
    output logic        spur_tlast,
    input  logic        mbist_en,
    input  logic [2:0]  mbist_sel,
    input  logic        mbist_all,
    input  logic        mbist_wen,
    input  logic        mbist_ren,
    input  logic [7:0]  mbist_addr,
    input  logic [15:0] mbist_wdata,
    output logic [63:0] mbist_rdata,
    output logic        mbist_rvalid,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    logic core_rst_n;
    logic cfg_clock;
    logic port_rst_n;

    logic        req_level;
    logic        held_we;
    logic [7:0]  held_addr;
    logic [31:0] held_wdata;
    logic        ack_level;
    logic [31:0] held_rdata;

    logic              sweep_start;
    logic              sweep_abort;
    logic              busy;
    logic [3:0]        step;
    logic              done_set;
    logic              mbist_abort_set;
    logic [4:0]        offsets;
    logic [6:0]        decim;
    logic [12:0]       frames;
    logic [15:0]       fraction;
    logic [12:0]       threshold;
    logic [31:0]       floor;
    logic [7:0]        band;
    logic [16*32-1:0]  offset_table;

    logic                 step_start;
    logic [LANES-1:0]     lane_enable;
    logic                 lane_abort;
    logic [LANES*4-1:0]   set_index;
    logic [LANES*32-1:0]  set_offset;
    logic [6:0]           set_decim;
    logic [12:0]          set_frames;
    logic [15:0]          set_fraction;
    logic [12:0]          set_threshold;
    logic [31:0]          set_floor;
    logic [7:0]           set_band;
    logic [LANES-1:0]     lane_done;
    logic [LANES-1:0]     frame_dropped;
    logic                 records_empty;

    logic        pair_valid;
    logic [15:0] pair_a;
    logic [15:0] pair_b;

    logic [LANES-1:0]     record_valid;
    logic [LANES-1:0]     record_ready;
    logic [LANES*128-1:0] record_data;

    logic                 mem_hold;
    logic                 mem_hold_next;
    logic                 bist_en;
    logic [LANES*4-1:0]   bist_men;
    logic                 bist_wen;
    logic [7:0]           bist_addr;
    logic [63:0]          bist_din;
    logic [LANES*256-1:0] bist_dout;
    logic                 mbist_active;
    logic                 mbist_rise;

    // Clock and reset entry
    spd_reset_sync u_rst_sync_core (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n)
    );

    spd_clock_mux u_cfg_clock_mux (
        .clk_func    (cfg_clk),
        .clk_test    (clk),
        .select_test (test_mode),
        .clk_out     (cfg_clock)
    );

    spd_reset_sync u_rst_sync_cfg (
        .clk         (cfg_clock),
        .async_rst_n (cfg_rst_n),
        .test_mode   (test_mode),
        .rst_n       (port_rst_n)
    );

    // Register port and register file
    spd_cfg_port u_cfg_port (
        .cfg_clk    (cfg_clock),
        .cfg_rst_n  (port_rst_n),
        .core_rst_n (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .cfg_req    (cfg_req),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .req_level  (req_level),
        .held_we    (held_we),
        .held_addr  (held_addr),
        .held_wdata (held_wdata),
        .ack_level  (ack_level),
        .held_rdata (held_rdata)
    );

    spd_regfile #(.LANES(LANES), .IDLE_GATES(IDLE_GATES)) u_regfile (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .req_level       (req_level),
        .held_we         (held_we),
        .held_addr       (held_addr),
        .held_wdata      (held_wdata),
        .ack_level       (ack_level),
        .held_rdata      (held_rdata),
        .sweep_start     (sweep_start),
        .sweep_abort     (sweep_abort),
        .busy            (busy),
        .step            (step),
        .done_set        (done_set),
        .mbist_abort_set (mbist_abort_set),
        .frame_dropped   (frame_dropped),
        .offsets         (offsets),
        .decim           (decim),
        .frames          (frames),
        .fraction        (fraction),
        .threshold       (threshold),
        .floor           (floor),
        .band            (band),
        .offset_table    (offset_table)
    );

    spd_sequencer #(.LANES(LANES), .IDLE_GATES(IDLE_GATES)) u_sequencer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .sweep_start     (sweep_start),
        .sweep_abort     (sweep_abort),
        .mbist_active    (mbist_active),
        .mbist_rise      (mbist_rise),
        .offsets         (offsets),
        .decim           (decim),
        .frames          (frames),
        .fraction        (fraction),
        .threshold       (threshold),
        .floor           (floor),
        .band            (band),
        .offset_table    (offset_table),
        .lane_done       (lane_done),
        .records_empty   (records_empty),
        .step_start      (step_start),
        .lane_enable     (lane_enable),
        .lane_abort      (lane_abort),
        .set_index       (set_index),
        .set_offset      (set_offset),
        .set_decim       (set_decim),
        .set_frames      (set_frames),
        .set_fraction    (set_fraction),
        .set_threshold   (set_threshold),
        .set_floor       (set_floor),
        .set_band        (set_band),
        .busy            (busy),
        .step            (step),
        .done_set        (done_set),
        .mbist_abort_set (mbist_abort_set)
    );

    // Input stage
    spd_input #(.IDLE_GATES(IDLE_GATES)) u_input (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .phase_a_tdata  (phase_a_tdata),
        .phase_a_tvalid (phase_a_tvalid),
        .phase_a_tready (phase_a_tready),
        .phase_b_tdata  (phase_b_tdata),
        .phase_b_tvalid (phase_b_tvalid),
        .phase_b_tready (phase_b_tready),
        .pair_valid     (pair_valid),
        .pair_a         (pair_a),
        .pair_b         (pair_b)
    );

    // Lanes
    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic        want_samples;
        logic        sample_valid;
        logic [7:0]  sample_index;
        logic [63:0] sample_data;

        spd_zoom u_zoom (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .step_start   (step_start),
            .run          (want_samples),
            .set_offset   (set_offset[32*i +: 32]),
            .set_decim    (set_decim),
            .pair_valid   (pair_valid),
            .pair_a       (pair_a),
            .pair_b       (pair_b),
            .sample_valid (sample_valid),
            .sample_index (sample_index),
            .sample_data  (sample_data)
        );

        spd_lane #(.LANE(i)) u_lane (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .scan_en       (scan_en),
            .step_start    (step_start),
            .lane_enable   (lane_enable[i]),
            .abort         (lane_abort),
            .set_index     (set_index[4*i +: 4]),
            .set_frames    (set_frames),
            .set_fraction  (set_fraction),
            .set_threshold (set_threshold),
            .set_floor     (set_floor),
            .set_band      (set_band),
            .want_samples  (want_samples),
            .lane_done     (lane_done[i]),
            .frame_dropped (frame_dropped[i]),
            .sample_valid  (sample_valid),
            .sample_index  (sample_index),
            .sample_data   (sample_data),
            .record_valid  (record_valid[i]),
            .record_ready  (record_ready[i]),
            .record_data   (record_data[128*i +: 128]),
            .mem_hold_next (mem_hold_next),
            .bist_en       (bist_en),
            .bist_men      (bist_men[4*i +: 4]),
            .bist_wen      (bist_wen),
            .bist_addr     (bist_addr),
            .bist_din      (bist_din),
            .bist_dout     (bist_dout[256*i +: 256])
        );
    end

    // Record output
    spd_records #(.LANES(LANES), .IDLE_GATES(IDLE_GATES)) u_records (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .record_valid (record_valid),
        .record_ready (record_ready),
        .record_data  (record_data),
        .spur_tdata   (spur_tdata),
        .spur_tvalid  (spur_tvalid),
        .spur_tready  (spur_tready),
        .spur_tlast   (spur_tlast),
        .empty        (records_empty)
    );

    // Memory BIST bus
    spd_mbist #(.LANES(LANES), .IDLE_GATES(IDLE_GATES)) u_mbist (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .mbist_en     (mbist_en),
        .mbist_sel    (mbist_sel),
        .mbist_all    (mbist_all),
        .mbist_wen    (mbist_wen),
        .mbist_ren    (mbist_ren),
        .mbist_addr   (mbist_addr),
        .mbist_wdata  (mbist_wdata),
        .mbist_rdata  (mbist_rdata),
        .mbist_rvalid (mbist_rvalid),
        .mem_hold     (mem_hold),
        .mem_hold_next (mem_hold_next),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_addr    (bist_addr),
        .bist_din     (bist_din),
        .bist_dout    (bist_dout),
        .mbist_active (mbist_active),
        .mbist_rise   (mbist_rise)
    );

    // Scan chains are stitched after the floorplan
    assign scan_out = '0;

endmodule
