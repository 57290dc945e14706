// Memory BIST bus

module spd_mbist #(
    parameter int LANES = 2,
    parameter bit IDLE_GATES = 1'b0
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 mbist_en,
    input  logic [2:0]           mbist_sel,
    input  logic                 mbist_all,
    input  logic                 mbist_wen,
    input  logic                 mbist_ren,
    input  logic [7:0]           mbist_addr,
    input  logic [15:0]          mbist_wdata,
    output logic [63:0]          mbist_rdata,
    output logic                 mbist_rvalid,
    output logic                 mem_hold,
    output logic                 mem_hold_next,
    output logic                 bist_en,
    output logic [LANES*4-1:0]   bist_men,
    output logic                 bist_wen,
    output logic [7:0]           bist_addr,
    output logic [63:0]          bist_din,
    input  logic [LANES*256-1:0] bist_dout,
    output logic                 mbist_active,
    output logic                 mbist_rise
);

    localparam int MEMORIES = LANES * 4;
    localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

    logic             enable_copy1;
    logic             enable_copy2;
    logic             enable_copy3;
    logic             read_request;
    logic             read_issued;
    logic             read_captured;
    logic             read_selected;
    logic [LANES-1:0] lane_read;
    logic [2:0]       select_request;
    logic [2:0]       select_issued;
    logic [2:0]       select_captured;
    logic [LANE_BITS-1:0] select_lane;
    logic             read_busy;
    logic             bus_clk;
    logic             select_clk;
    logic [LANES-1:0] lane_clk;
    logic             rdata_clk;
    logic [63:0]      lane_word [LANES];
    logic [15:0]      pattern;
    logic             control_clk;

    // Clock of the BIST control after the first copy of mbist_en. With IDLE_GATES it runs only while a copy
    // is high or a read is in flight. The first copy stays on the free-running clock, so that no gate
    // enable comes from the port.
    if (IDLE_GATES) begin : g_control_gate
        logic control_enable;
        logic control_work;

        assign control_enable = enable_copy1 | enable_copy2 | enable_copy3 | read_busy | read_selected | mbist_rvalid;

        spd_clock_gate u_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (control_enable),
            .test_enable (scan_en),
            .gated_clk   (control_clk)
        );

        // Check both ways: no edge without BIST mode or a read in flight, and either finds the gate open
        assign control_work = enable_copy1 | enable_copy2 | enable_copy3 | (|bist_men) | bist_wen | read_request
                            | read_busy | read_issued | read_captured | (|lane_read) | read_selected | mbist_rvalid;

        control_clock_follows_work: assert property (@(posedge control_clk) disable iff (rst_n !== 1'b1 || scan_en)
            (!rst_n | control_work) !== 1'b0);

        control_work_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
            control_work |-> control_enable);
    end else begin : g_free_clock
        assign control_clk = clk;
    end

    // Delayed copies of mbist_en, with A_BIST_EN from the second
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_copy1 <= 1'b0;
        end else begin
            enable_copy1 <= mbist_en;
        end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_copy2 <= 1'b0;
            enable_copy3 <= 1'b0;
        end else begin
            enable_copy2 <= enable_copy1;
            enable_copy3 <= enable_copy2;
        end
    end

    assign bist_en = enable_copy2;
    assign mem_hold = (enable_copy1 ^ enable_copy2) | (enable_copy2 ^ enable_copy3);

    // Hold-off of the next cycle, registered in each lane beside its memories
    assign mem_hold_next = (mbist_en ^ enable_copy1) | (enable_copy1 ^ enable_copy2);

    // Check that the lanes' registered copies equal the hold-off used here. The copies are cleared in
    // reset like the delayed enables, so the check starts one edge after the reset ends.
    hold_next_leads_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n) === 1'b1 |-> mem_hold === $past(mem_hold_next));
    assign mbist_active = enable_copy1;
    assign mbist_rise = enable_copy1 & ~enable_copy2;

    // Per-memory strobes, registered at the edge
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men <= '0;
            bist_wen <= 1'b0;
            read_request <= 1'b0;
            read_busy <= 1'b0;
        end else begin
            for (int memory = 0; memory < MEMORIES; memory++) begin
                bist_men[memory] <= enable_copy1 & (mbist_wen | mbist_ren)
                                    & ((mbist_wen & mbist_all) | (mbist_sel == 3'(memory)));
            end
            bist_wen <= enable_copy1 & mbist_wen;
            read_request <= enable_copy1 & mbist_ren & ~mbist_wen;
            read_busy <= (enable_copy1 & mbist_ren & ~mbist_wen) | read_request | read_issued;
        end
    end

    // Address, pattern and read select, clocked only in BIST mode
    spd_clock_gate u_bus_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (enable_copy1),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
        bist_addr <= mbist_addr;
        pattern <= mbist_wdata;
        select_request <= mbist_sel;
    end

    // Carry the read select along with a read in flight
    spd_clock_gate u_select_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (read_busy),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        select_issued <= select_request;
        select_captured <= select_issued;
        select_lane <= select_captured[2 +: LANE_BITS];
    end

    assign bist_din = {4{pattern}};

    // Read pipeline: SRAM access, capture register, lane mux, output mux
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_captured <= 1'b0;
            read_selected <= 1'b0;
            lane_read <= '0;
            mbist_rvalid <= 1'b0;
        end else begin
            read_issued <= read_request & ~mem_hold;
            read_captured <= read_issued;
            for (int lane = 0; lane < LANES; lane++) begin
                lane_read[lane] <= read_issued & (32'(select_issued[2]) == lane);
            end
            read_selected <= read_captured;
            mbist_rvalid <= read_selected;
        end
    end

    // First mux stage beside each lane
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_mux
        spd_clock_gate u_lane_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (lane_read[lane]),
            .test_enable (scan_en),
            .gated_clk   (lane_clk[lane])
        );

        logic [63:0] word;

        always_ff @(posedge lane_clk[lane]) begin
            word <= bist_dout[256*lane + 64*select_captured[1:0] +: 64];
        end

        assign lane_word[lane] = word;
    end

    // Output stage
    spd_clock_gate u_rdata_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (read_selected),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    if (LANES == 1) begin : g_absent
        logic select_absent;

        // Flag a select that names no memory, so that its read returns zero in the usual cycle
        always_ff @(posedge select_clk) begin
            select_absent <= 32'(select_captured) >= MEMORIES;
        end

        always_ff @(posedge rdata_clk) begin
            mbist_rdata <= select_absent ? '0 : lane_word[0];
        end
    end else begin : g_present
        always_ff @(posedge rdata_clk) begin
            mbist_rdata <= lane_word[select_lane];
        end
    end

endmodule
