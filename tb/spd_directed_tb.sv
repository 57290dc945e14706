// Directed tests of requests that meet

`timescale 1ns/1ps

`ifndef SPD_DIRECTED_LANES
`define SPD_DIRECTED_LANES 2
`endif

// The block under test by its lane count
`define SPD_DIRECTED_TOP_1 spd_one_lane
`define SPD_DIRECTED_TOP_2 spd
`define SPD_DIRECTED_TOP(lanes) `SPD_DIRECTED_TOP_``lanes

module spd_directed_tb;

  localparam int LANES = `SPD_DIRECTED_LANES;
  localparam int FRAME_PAIRS = 2048;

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
  localparam logic [7:0] ADDR_OFFSET0   = 8'h10;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int MBIST_ABORT = 2;
  localparam int DROP = 3;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] phase_a_tdata = 16'h0;
  logic        phase_a_tvalid = 1'b0;
  logic        phase_a_tready;
  logic [15:0] phase_b_tdata = 16'h0;
  logic        phase_b_tvalid = 1'b0;
  logic        phase_b_tready;
  logic [63:0] spur_tdata;
  logic        spur_tvalid;
  logic        spur_tready = 1'b1;
  logic        spur_tlast;
  logic        mbist_en = 1'b0;
  logic [63:0] mbist_rdata;
  logic        mbist_rvalid;
  logic [7:0]  scan_out;

  `SPD_DIRECTED_TOP(`SPD_DIRECTED_LANES) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .phase_a_tdata  (phase_a_tdata),
    .phase_a_tvalid (phase_a_tvalid),
    .phase_a_tready (phase_a_tready),
    .phase_b_tdata  (phase_b_tdata),
    .phase_b_tvalid (phase_b_tvalid),
    .phase_b_tready (phase_b_tready),
    .spur_tdata     (spur_tdata),
    .spur_tvalid    (spur_tvalid),
    .spur_tready    (spur_tready),
    .spur_tlast     (spur_tlast),
    .mbist_en       (mbist_en),
    .mbist_sel      (3'd0),
    .mbist_all      (1'b0),
    .mbist_wen      (1'b0),
    .mbist_ren      (1'b0),
    .mbist_addr     (8'd0),
    .mbist_wdata    (16'd0),
    .mbist_rdata    (mbist_rdata),
    .mbist_rvalid   (mbist_rvalid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_case = "";
  real period_ns = 6.66;
  real cfg_period_ns = 20.0;
  int position = 0;
  int frames = 1;
  int records_expected = 0;
  int stream_delay = 0;
  int stop_edge = -1;
  string stop_kind = "";
  longint timeout_edges = 400000;
  int errors = 0;

  // Clocks. The register clock starts at a fixed phase, so that every run of a case sees the same
  // crossings and only the moved event differs.
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.66;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.3);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  // Core clock edges since time zero, counted by the port monitor. Every other process reads the count at a
  // falling edge, where it is settled.
  longint edge_count = 0;

  function automatic void fail(input string text);
    errors++;
    $display("directed: FAIL %s", text);
  endfunction

  // ---------------------------------------------------------------
  // Register port

  // Make one access
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  // Wait for the falling edge after core edge n, so that a drive made there is sampled at edge n + 1
  task automatic wait_edge(input longint n);
    if (edge_count >= n)
      fail($sformatf("edge %0d asked for at edge %0d", n, edge_count));
    do @(negedge clk); while (edge_count < n);
  endtask

  // ---------------------------------------------------------------
  // Phase streams

  logic [31:0] noise;
  longint stream_start_edge = -1;
  longint pairs_accepted = 0;
  longint frame_pair_edge = -1;

  // Present pairs at the full rate, each held until both streams take it. A constant level on each channel
  // with a little noise gives the bins within one of the zoom centre a clear pass.
  task automatic stream(input int count);
    @(negedge clk);
    noise = 32'h1234_5678;
    pairs_accepted = 0;
    frame_pair_edge = -1;
    stream_start_edge = edge_count + 1;
    for (int k = 0; k < count; k++) begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      phase_a_tdata = 16'h2000 + {{8{noise[7]}}, noise[7:0]};
      phase_b_tdata = 16'h1800 + {{8{noise[23]}}, noise[23:16]};
      phase_a_tvalid = 1'b1;
      phase_b_tvalid = 1'b1;
      do @(posedge clk); while (!(phase_a_tready === 1'b1 && phase_b_tready === 1'b1));
      @(negedge clk);
    end
    phase_a_tvalid = 1'b0;
    phase_b_tvalid = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Record port

  int records_seen = 0;
  int beats_seen = 0;
  logic [63:0] record_sum = '0;
  bit stall_last = 1'b0;
  bit stalled = 1'b0;

  // Count the edge, the accepted pairs and the accepted beats, with the beats folded into one word. The
  // ports are read before the edge updates them.
  always @(posedge clk) begin
    edge_count++;
    if (rst_n && phase_a_tvalid && phase_b_tvalid && phase_a_tready === 1'b1 && phase_b_tready === 1'b1) begin
      pairs_accepted++;
      if (pairs_accepted == FRAME_PAIRS)
        frame_pair_edge = edge_count;
    end
    if (rst_n && spur_tvalid === 1'b1 && spur_tready === 1'b1) begin
      beats_seen++;
      record_sum = {record_sum[62:0], record_sum[63]} ^ spur_tdata;
      if (spur_tlast === 1'b1)
        records_seen++;
    end
  end

  // Hold the second beat of the sweep's last record at the port
  always @(negedge clk)
    if (stall_last && !stalled && spur_tvalid === 1'b1 && spur_tlast === 1'b1
        && records_seen == records_expected - 1) begin
      spur_tready = 1'b0;
      stalled = 1'b1;
    end

  // ---------------------------------------------------------------
  // Probes of the register file and the lanes, each given as the core edge that samples it

  bit probing = 1'b0;
  int set_kind = 0;
  longint request_edge = -1;
  longint access_edge = -1;
  longint commit_edge = -1;
  longint ack_edge = -1;
  longint set_edge = -1;
  int set_count = 0;
  longint take_edge [LANES];
  longint test_start_edge [LANES];
  longint abort_edge [LANES];

  wire hardware_set = (set_kind == DONE) ? u_dut.u_regfile.done_set
                    : (set_kind == MBIST_ABORT) ? u_dut.u_regfile.mbist_abort_set
                    : (set_kind == DROP) ? |u_dut.u_regfile.drop_event
                    : 1'b0;

  always @(negedge clk)
    if (probing) begin
      if (cfg_req === 1'b1 && request_edge < 0)
        request_edge = edge_count + 1;
      if (cfg_ack === 1'b1 && ack_edge < 0)
        ack_edge = edge_count + 1;
      if (u_dut.u_regfile.access === 1'b1 && access_edge < 0)
        access_edge = edge_count + 1;
      if (u_dut.u_regfile.commit === 1'b1 && commit_edge < 0)
        commit_edge = edge_count + 1;
      if (hardware_set === 1'b1) begin
        set_count++;
        if (set_edge < 0)
          set_edge = edge_count + 1;
      end
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_probe
    always @(negedge clk)
      if (probing) begin
        if (u_dut.g_lane[lane].u_lane.take === 1'b1 && take_edge[lane] < 0)
          take_edge[lane] = edge_count + 1;
        if (u_dut.g_lane[lane].u_lane.test_start === 1'b1 && test_start_edge[lane] < 0)
          test_start_edge[lane] = edge_count + 1;
        if (u_dut.g_lane[lane].u_lane.abort === 1'b1 && abort_edge[lane] < 0)
          abort_edge[lane] = edge_count + 1;
      end
  end

  task automatic clear_probes();
    request_edge = -1;
    access_edge = -1;
    commit_edge = -1;
    ack_edge = -1;
    set_edge = -1;
    set_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      take_edge[lane] = -1;
      test_start_edge[lane] = -1;
      abort_edge[lane] = -1;
    end
  endtask

  function automatic longint after_start(input longint edge_number, input longint start);
    return (edge_number < 0) ? -1 : edge_number - start;
  endfunction

  // ---------------------------------------------------------------
  // Block set-up

  task automatic reset_block();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(100.0);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  // Set one step of LANES table entries at R = 8, passing every bin within one of the zoom centre
  task automatic configure(input int frame_count);
    cfg_write(ADDR_OFFSETS, LANES);
    cfg_write(ADDR_DECIM, 32'd8);
    cfg_write(ADDR_FRAMES, frame_count);
    cfg_write(ADDR_FRACTION, 32'd0);
    cfg_write(ADDR_THRESHOLD, 32'd0);
    cfg_write(ADDR_FLOOR, 32'd0);
    cfg_write(ADDR_BAND, 32'd1);
    for (int entry = 0; entry < LANES; entry++)
      cfg_write(ADDR_OFFSET0 + 8'(entry), 32'h0);
  endtask

  // Read STATUS until BUSY falls
  task automatic wait_idle(output logic [31:0] status);
    for (int poll = 0; poll < 400; poll++) begin
      cfg_read(ADDR_STATUS, status);
      if (!status[BUSY])
        return;
      repeat (100) @(posedge clk);
    end
    fail($sformatf("BUSY still high at edge %0d", edge_count));
  endtask

  // ---------------------------------------------------------------
  // A write of one to a W1C bit, or a write to DROPPED, with the hardware event sampled at edge
  // anchor + position and the write's request made at the first register clock edge after the anchor

  task automatic meet_write(input string name);
    logic [31:0] previous;
    logic [31:0] returned;
    logic [31:0] after;
    logic [31:0] wdata;
    logic [7:0] address;
    longint anchor;
    longint event_edge = -1;
    int bit_index;
    int returned_count;
    int left_count;
    int events;

    address = (name == "dropped") ? ADDR_DROPPED : ADDR_STATUS;
    bit_index = (name == "done") ? DONE : (name == "mbist_abort") ? MBIST_ABORT : DROP;
    wdata = (name == "dropped") ? 32'h0 : (32'h1 << bit_index);
    set_kind = bit_index;

    // Bring the block to its state before the event. DONE waits on the last beat, MBIST_ABORT on a sweep
    // that has no input.
    if (name == "done") begin
      if (records_expected < 1)
        fail("done: no record count given");
      configure(1);
      records_seen = 0;
      stall_last = 1'b1;
      cfg_write(ADDR_CTRL, 32'h1);
      stream(FRAME_PAIRS);
      wait (stalled);
      repeat (200) @(posedge clk);
    end else if (name == "mbist_abort") begin
      configure(1);
      cfg_write(ADDR_CTRL, 32'h1);
      repeat (50) @(posedge clk);
    end
    cfg_read(address, previous);
    $display("directed: previous value=%08h", previous);
    if ((name == "done" || name == "mbist_abort") && previous[3:0] != 4'b0001)
      fail($sformatf("%s: STATUS %08h before the write, not busy with its flags clear", name, previous));
    if ((name == "drop" || name == "dropped") && previous != 32'h0)
      fail($sformatf("%s: %08h before the write, not zero", name, previous));

    // Run the write and the event side by side
    anchor = edge_count + 40;
    clear_probes();
    probing = 1'b1;
    fork
      begin
        wait_edge(anchor + position - 1);
        event_edge = edge_count + 1;
        if (name == "done") begin
          spur_tready = 1'b1;
          @(negedge clk);
          spur_tready = 1'b0;
        end else if (name == "mbist_abort") begin
          mbist_en = 1'b1;
        end else begin
          force u_dut.u_regfile.frame_dropped = {LANES{1'b1}};
          @(negedge clk);
          release u_dut.u_regfile.frame_dropped;
        end
      end
      begin
        wait_edge(anchor);
        cfg_access(1'b1, address, wdata, returned);
      end
    join
    repeat (30) @(posedge clk);
    probing = 1'b0;
    $display("directed: edges event=%0d request=%0d access=%0d commit=%0d ack=%0d set=%0d sets=%0d",
             event_edge - anchor, request_edge - anchor, access_edge - anchor, commit_edge - anchor,
             ack_edge - anchor, (set_edge < 0) ? -9999 : set_edge - anchor, set_count);

    // Read what the write left
    if (name == "done") begin
      @(negedge clk);
      spur_tready = 1'b1;
      repeat (20) @(posedge clk);
    end
    cfg_read(address, after);
    $display("directed: result returned=%08h after=%08h", returned, after);

    // Check that every event is either returned by the write or left for the next read
    if (name == "dropped") begin
      returned_count = returned[15:0];
      left_count = after[15:0];
      events = LANES;
    end else begin
      returned_count = returned[bit_index];
      left_count = after[bit_index];
      events = 1;
    end
    if (set_count != 1)
      fail($sformatf("%s: the hardware set was seen in %0d cycles, not in one", name, set_count));
    if (name == "done" && records_seen != records_expected)
      fail($sformatf("done: %0d records accepted, not %0d", records_seen, records_expected));
    if (returned_count + left_count != events)
      fail($sformatf("%s: event at edge %0d, %0d returned by the write and %0d left, of %0d %s", name,
                     event_edge - anchor, returned_count, left_count, events,
                     (returned_count + left_count < events) ? "(an event was lost)" : "(an event was counted twice)"));
    if ((name == "done" || name == "mbist_abort") && after[BUSY])
      fail($sformatf("%s: BUSY still high after the sweep ended (STATUS %08h)", name, after));
    @(negedge clk);
    mbist_en = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // A sweep of the fixed input. The stream starts stream_delay edges after a fixed edge, and a stop by
  // ABORT or by a rise of mbist_en, where asked for, comes at a fixed edge, so only the input moves.

  task automatic sweep();
    logic [31:0] status;
    longint start;
    bit stopping;

    stopping = stop_edge >= 0;
    configure(frames);
    records_seen = 0;
    beats_seen = 0;
    record_sum = '0;
    cfg_write(ADDR_CTRL, 32'h1);
    start = edge_count + 10;
    clear_probes();
    probing = 1'b1;
    fork
      begin
        wait_edge(start + stream_delay);
        stream(frames * FRAME_PAIRS);
      end
      if (stopping) begin
        wait_edge(start + stop_edge - 1);
        if (stop_kind == "mbist")
          mbist_en = 1'b1;
        else
          cfg_write(ADDR_CTRL, 32'h2);
      end
    join
    wait_idle(status);
    repeat (20) @(posedge clk);
    probing = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      $display("directed: lane %0d take=%0d test_start=%0d abort=%0d", lane,
               after_start(take_edge[lane], start), after_start(test_start_edge[lane], start),
               after_start(abort_edge[lane], start));
    $display("directed: stream start=%0d frame_pair=%0d", stream_start_edge - start, frame_pair_edge - start);
    $display("directed: sweep status=%08h records=%0d beats=%0d sum=%016h", status, records_seen, beats_seen,
             record_sum);

    if (!stopping) begin
      if (!status[DONE])
        fail($sformatf("sweep: ended without DONE (STATUS %08h)", status));
      return;
    end

    // A stopped sweep ends without DONE, and with MBIST_ABORT after a rise of mbist_en
    if (status[DONE])
      fail($sformatf("stop: DONE set by a stopped sweep (STATUS %08h)", status));
    if (status[MBIST_ABORT] != (stop_kind == "mbist"))
      fail($sformatf("stop: MBIST_ABORT %0d after a stop by %s (STATUS %08h)", status[MBIST_ABORT], stop_kind,
                     status));

    // Leave BIST mode, clear the flags and run the same sweep again
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (10) @(posedge clk);
    cfg_write(ADDR_STATUS, 32'hE);
    records_seen = 0;
    beats_seen = 0;
    record_sum = '0;
    cfg_write(ADDR_CTRL, 32'h1);
    stream(frames * FRAME_PAIRS);
    wait_idle(status);
    repeat (20) @(posedge clk);
    $display("directed: next status=%08h records=%0d beats=%0d sum=%016h", status, records_seen, beats_seen,
             record_sum);
    if (!status[DONE])
      fail($sformatf("next: the sweep after the stop ended without DONE (STATUS %08h)", status));
  endtask

  // ---------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("position=%d", position));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("records=%d", records_expected));
    void'($value$plusargs("stream_delay=%d", stream_delay));
    void'($value$plusargs("stop_edge=%d", stop_edge));
    void'($value$plusargs("stop=%s", stop_kind));
    #(0.1);
    $display("directed: start case=%s lanes=%0d period_ns=%0.2f", test_case, LANES, period_ns);

    reset_block();
    case (test_case)
      "done", "mbist_abort", "drop", "dropped": meet_write(test_case);
      "sweep": begin
        if (stop_edge >= 0 && stop_kind != "mbist" && stop_kind != "abort")
          fail($sformatf("no stop %s", stop_kind));
        else
          sweep();
      end
      default: fail($sformatf("no case %s", test_case));
    endcase

    $display("directed: end errors=%0d", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("timeout_edges=%d", timeout_edges));
    wait (edge_count >= timeout_edges);
    fail($sformatf("no end after %0d core edges", timeout_edges));
    $display("directed: end errors=%0d", errors);
    $finish;
  end

endmodule
