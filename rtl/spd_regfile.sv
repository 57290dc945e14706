// Register file

module spd_regfile #(
    parameter int LANES = 2,
    parameter bit IDLE_GATES = 1'b0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              req_level,
    input  logic              held_we,
    input  logic [7:0]        held_addr,
    input  logic [31:0]       held_wdata,
    output logic              ack_level,
    output logic [31:0]       held_rdata,
    output logic              sweep_start,
    output logic              sweep_abort,
    input  logic              busy,
    input  logic [3:0]        step,
    input  logic              done_set,
    input  logic              mbist_abort_set,
    input  logic [LANES-1:0]  frame_dropped,
    output logic [4:0]        offsets,
    output logic [6:0]        decim,
    output logic [12:0]       frames,
    output logic [15:0]       fraction,
    output logic [12:0]       threshold,
    output logic [31:0]       floor,
    output logic [7:0]        band,
    output logic [16*32-1:0]  offset_table
);

    // Bit 4 of the identifier marks the one-lane block
    localparam logic [31:0] ID_VALUE = (LANES == 1) ? 32'h5350_4411 : 32'h5350_4401;

    localparam logic [7:0] ADDR_ID        = 8'h00;
    localparam logic [7:0] ADDR_CTRL      = 8'h01;
    localparam logic [7:0] ADDR_STATUS    = 8'h02;
    localparam logic [7:0] ADDR_DROPPED   = 8'h03;
    localparam logic [7:0] ADDR_OFFSETS   = 8'h04;
    localparam logic [7:0] ADDR_DECIM     = 8'h05;
    localparam logic [7:0] ADDR_FRAMES    = 8'h06;
    localparam logic [7:0] ADDR_FRACTION  = 8'h07;
    localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
    localparam logic [7:0] ADDR_FLOOR     = 8'h09;
    localparam logic [7:0] ADDR_BAND      = 8'h0A;

    // Settings gate index, offset table entries follow
    localparam int G_OFFSETS   = 0;
    localparam int G_DECIM     = 1;
    localparam int G_FRAMES    = 2;
    localparam int G_FRACTION  = 3;
    localparam int G_THRESHOLD = 4;
    localparam int G_FLOOR     = 5;
    localparam int G_BAND      = 6;
    localparam int G_TABLE     = 7;
    localparam int GATES       = G_TABLE + 16;

    logic req_sync;
    logic req_seen;
    logic capture;
    logic access;
    logic commit;
    logic command_clk;
    logic rdata_clk;
    logic        command_we;
    logic [7:0]  command_addr;
    logic [31:0] command_wdata;
    logic [31:0] read_word;
    logic write_access;
    logic [GATES-1:0] write_enable;
    logic [GATES-1:0] write_clk;
    logic write_dropped;
    logic [3:1] clear_status;
    logic status_done;
    logic status_mbist_abort;
    logic status_drop;
    logic [LANES-1:0] drop_event;
    logic dropped_enable;
    logic dropped_clk;
    logic [15:0] dropped;
    logic [31:0] table_word [16];
    logic control_clk;

    // Synchronize the request level
    spd_sync #(.WIDTH(1)) u_sync_req (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (req_level),
        .sync_out (req_sync)
    );

    // Clock of the access pipeline, strobes and status flags. With IDLE_GATES it runs only while a request
    // level moves through the pipeline, the acknowledge falls, or a status event arrives. The enable is
    // combinational from flops, and the sequencer's done and abort terms reach the gate within the cycle.
    if (IDLE_GATES) begin : g_control_gate
        logic control_enable;
        logic control_work;

        assign control_enable = (req_sync ^ req_seen) | capture | access | commit | (ack_level & ~req_sync)
                              | done_set | mbist_abort_set | (|frame_dropped) | (|drop_event);

        spd_clock_gate u_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (control_enable),
            .test_enable (scan_en),
            .gated_clk   (control_clk)
        );

        // Check both ways: no edge unless one of these flops is due to change, and every change finds the
        // gate open. A strobe or a status clear is set only together with commit.
        assign control_work = (req_sync != req_seen) | capture | access | commit | (|write_enable) | write_dropped
                            | (|clear_status) | sweep_start | sweep_abort | (ack_level & !req_sync) | done_set
                            | mbist_abort_set | (|frame_dropped) | (|drop_event) | dropped_enable;

        control_clock_follows_work: assert property (@(posedge control_clk) disable iff (rst_n !== 1'b1 || scan_en)
            (!rst_n | control_work) !== 1'b0);

        control_work_finds_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en)
            control_work |-> control_enable);
    end else begin : g_free_clock
        assign control_clk = clk;
    end

    // Access pipeline: capture the held words, read, then write and acknowledge
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen <= 1'b0;
            capture <= 1'b0;
            access <= 1'b0;
            commit <= 1'b0;
            ack_level <= 1'b0;
        end else begin
            req_seen <= req_sync;
            capture <= req_sync & ~req_seen;
            access <= capture;
            commit <= access;
            ack_level <= req_sync & (ack_level | commit);
        end
    end

    // Capture the held request words once the synchronized level has risen
    spd_clock_gate u_command_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_we <= held_we;
        command_addr <= held_addr;
        command_wdata <= held_wdata;
    end

    // Decode the write strobes a cycle ahead of the registers
    assign write_access = access & command_we;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= '0;
            write_dropped <= 1'b0;
            clear_status <= '0;
            sweep_start <= 1'b0;
            sweep_abort <= 1'b0;
        end else begin
            write_enable[G_OFFSETS] <= write_access & (command_addr == ADDR_OFFSETS);
            write_enable[G_DECIM] <= write_access & (command_addr == ADDR_DECIM);
            write_enable[G_FRAMES] <= write_access & (command_addr == ADDR_FRAMES);
            write_enable[G_FRACTION] <= write_access & (command_addr == ADDR_FRACTION);
            write_enable[G_THRESHOLD] <= write_access & (command_addr == ADDR_THRESHOLD);
            write_enable[G_FLOOR] <= write_access & (command_addr == ADDR_FLOOR);
            write_enable[G_BAND] <= write_access & (command_addr == ADDR_BAND);
            for (int entry = 0; entry < 16; entry++) begin
                write_enable[G_TABLE + entry] <= write_access & (command_addr == 8'h10 + 8'(entry));
            end
            write_dropped <= write_access & (command_addr == ADDR_DROPPED);
            clear_status <= (write_access & (command_addr == ADDR_STATUS)) ? command_wdata[3:1] : 3'b000;
            sweep_start <= write_access & (command_addr == ADDR_CTRL) & command_wdata[0];
            sweep_abort <= write_access & (command_addr == ADDR_CTRL) & command_wdata[1];
        end
    end

    // One clock gate per register, open on its own write
    for (genvar gate = 0; gate < GATES; gate++) begin : g_write_gate
        spd_clock_gate u_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (write_enable[gate]),
            .test_enable (scan_en),
            .gated_clk   (write_clk[gate])
        );
    end

    // Check that each register is clocked only in reset or at the end of the cycle that commits its own
    // write. An unknown state before the first reset is passed over.
    for (genvar gate = 0; gate < GATES; gate++) begin : g_write_check
        localparam logic [7:0] ADDRESS = (gate == G_OFFSETS)   ? ADDR_OFFSETS
                                       : (gate == G_DECIM)     ? ADDR_DECIM
                                       : (gate == G_FRAMES)    ? ADDR_FRAMES
                                       : (gate == G_FRACTION)  ? ADDR_FRACTION
                                       : (gate == G_THRESHOLD) ? ADDR_THRESHOLD
                                       : (gate == G_FLOOR)     ? ADDR_FLOOR
                                       : (gate == G_BAND)      ? ADDR_BAND
                                       : 8'h10 + 8'(gate - G_TABLE);

        register_clock_follows_write: assert property (@(posedge write_clk[gate])
            disable iff (rst_n !== 1'b1 || scan_en)
            (!rst_n | (commit & command_we & (command_addr == ADDRESS))) !== 1'b0);
    end

    // Limit the ranged settings as they are written
    always_ff @(posedge write_clk[G_OFFSETS] or negedge rst_n) begin
        if (!rst_n) begin
            offsets <= 5'd1;
        end else if (command_wdata < 32'd1) begin
            offsets <= 5'd1;
        end else if (command_wdata > 32'd16) begin
            offsets <= 5'd16;
        end else begin
            offsets <= command_wdata[4:0];
        end
    end

    always_ff @(posedge write_clk[G_DECIM] or negedge rst_n) begin
        if (!rst_n) begin
            decim <= 7'd8;
        end else if (command_wdata < 32'd8) begin
            decim <= 7'd8;
        end else if (command_wdata > 32'd64) begin
            decim <= 7'd64;
        end else begin
            decim <= command_wdata[6:0];
        end
    end

    always_ff @(posedge write_clk[G_FRAMES] or negedge rst_n) begin
        if (!rst_n) begin
            frames <= 13'd1;
        end else if (command_wdata < 32'd1) begin
            frames <= 13'd1;
        end else if (command_wdata > 32'd4096) begin
            frames <= 13'd4096;
        end else begin
            frames <= command_wdata[12:0];
        end
    end

    // Plain settings
    always_ff @(posedge write_clk[G_FRACTION] or negedge rst_n) begin
        if (!rst_n) begin
            fraction <= '0;
        end else begin
            fraction <= command_wdata[15:0];
        end
    end

    always_ff @(posedge write_clk[G_THRESHOLD] or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= '0;
        end else begin
            threshold <= command_wdata[12:0];
        end
    end

    always_ff @(posedge write_clk[G_FLOOR] or negedge rst_n) begin
        if (!rst_n) begin
            floor <= '0;
        end else begin
            floor <= command_wdata;
        end
    end

    // Band limit: bits 7:0, the rest read zero
    always_ff @(posedge write_clk[G_BAND] or negedge rst_n) begin
        if (!rst_n) begin
            band <= 8'd128;
        end else begin
            band <= command_wdata[7:0];
        end
    end

    // Offset table
    for (genvar entry = 0; entry < 16; entry++) begin : g_table
        logic [31:0] word;

        always_ff @(posedge write_clk[G_TABLE + entry] or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else begin
                word <= command_wdata;
            end
        end

        assign table_word[entry] = word;
        assign offset_table[32*entry +: 32] = word;
    end

    // Status flags: a hardware set wins over a clear in the same cycle
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_done <= 1'b0;
            status_mbist_abort <= 1'b0;
            status_drop <= 1'b0;
            drop_event <= '0;
            dropped_enable <= 1'b0;
        end else begin
            status_done <= (status_done & ~clear_status[1]) | done_set;
            status_mbist_abort <= (status_mbist_abort & ~clear_status[2]) | mbist_abort_set;
            status_drop <= (status_drop & ~clear_status[3]) | (|drop_event);
            drop_event <= frame_dropped;
            dropped_enable <= (|frame_dropped) | (write_access & (command_addr == ADDR_DROPPED));
        end
    end

    // Dropped-frame counter, one cycle behind the lanes' pulses
    spd_clock_gate u_dropped_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (dropped_enable),
        .test_enable (scan_en),
        .gated_clk   (dropped_clk)
    );

    // Check that the counter is clocked only in reset, for a drop or for a write of DROPPED
    dropped_clock_follows_drop: assert property (@(posedge dropped_clk) disable iff (rst_n !== 1'b1 || scan_en)
        (!rst_n | (|drop_event) | write_dropped) !== 1'b0);

    always_ff @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped <= '0;
        end else begin
            dropped <= count_drops(write_dropped ? 16'd0 : dropped, drop_event);
        end
    end

    function automatic logic [15:0] count_drops(input logic [15:0] base, input logic [LANES-1:0] events);
        logic [16:0] total;
        total = {1'b0, base};
        for (int lane = 0; lane < LANES; lane++) begin
            total = total + 17'(events[lane]);
        end
        return (total > 17'h0FFFF) ? 16'hFFFF : total[15:0];
    endfunction

    // Read multiplexer
    always_comb begin
        read_word = '0;
        case (command_addr)
            ADDR_ID:        read_word = ID_VALUE;
            ADDR_STATUS:    read_word = {24'd0, step, status_drop, status_mbist_abort, status_done, busy};
            ADDR_DROPPED:   read_word = {16'd0, dropped};
            ADDR_OFFSETS:   read_word = {27'd0, offsets};
            ADDR_DECIM:     read_word = {25'd0, decim};
            ADDR_FRAMES:    read_word = {19'd0, frames};
            ADDR_FRACTION:  read_word = {16'd0, fraction};
            ADDR_THRESHOLD: read_word = {19'd0, threshold};
            ADDR_FLOOR:     read_word = floor;
            ADDR_BAND:      read_word = {24'd0, band};
            default: begin
                if (command_addr[7:4] == 4'h1) begin
                    read_word = table_word[command_addr[3:0]];
                end
            end
        endcase
    end

    // Hold the read word for the port, loaded at the end of the commit cycle: the edge at which a write's
    // status clears and DROPPED reset take effect, so that a write returns exactly the value it replaces
    spd_clock_gate u_rdata_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (commit),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        held_rdata <= read_word;
    end

endmodule
