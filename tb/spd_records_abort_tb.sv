// Abort in the record hand-over

`timescale 1ns/1ps

module spd_records_abort_tb;

  localparam real PERIOD_NS = 7.52;
  localparam int PAIRS = 2048;

  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_OFFSETS   = 8'h04;
  localparam logic [7:0] ADDR_DECIM     = 8'h05;
  localparam logic [7:0] ADDR_FRAMES    = 8'h06;
  localparam logic [7:0] ADDR_FRACTION  = 8'h07;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_FLOOR     = 8'h09;
  localparam logic [7:0] ADDR_BAND      = 8'h0A;
  localparam logic [7:0] ADDR_OFFSET0   = 8'h10;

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
  logic [63:0] mbist_rdata;
  logic        mbist_rvalid;
  logic [7:0]  scan_out;

  spd_one_lane u_dut (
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
    .mbist_en       (1'b0),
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

  // Run the register port on the core's period with a fixed phase, so that each step of the abort
  // delay moves the abort by exactly one core cycle
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #(PERIOD_NS / 4.0);
    forever #(PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle++;

  // Log every output port change by core cycle
  int port_log;
  logic [173:0] ports_before = 'x;
  always @(posedge clk) begin
    logic [173:0] ports_now;
    ports_now = {cfg_ack, cfg_rdata, phase_a_tready, phase_b_tready, spur_tdata, spur_tvalid, spur_tlast,
                 mbist_rdata, mbist_rvalid, scan_out};
    if (ports_now !== ports_before)
      $fdisplay(port_log, "%0d cfg_ack=%b cfg_rdata=%h tready=%b%b spur_tvalid=%b spur_tlast=%b spur_tdata=%h mbist=%b/%h scan_out=%h",
                cycle, cfg_ack, cfg_rdata, phase_a_tready, phase_b_tready, spur_tvalid, spur_tlast, spur_tdata,
                mbist_rvalid, mbist_rdata, scan_out);
    ports_before <= ports_now;
  end

  // Count beats and records at the record port
  int beats = 0;
  int records = 0;
  longint first_beat = -1;
  always @(posedge clk)
    if (rst_n && spur_tvalid === 1'b1 && spur_tready) begin
      beats++;
      if (first_beat < 0)
        first_beat = cycle;
      if (spur_tlast === 1'b1)
        records++;
    end

  // Follow the lane's record slot and the arbiter, for the report only
  wire record_valid = u_dut.u_records.record_valid[0];
  wire record_ready = u_dut.u_records.record_ready[0];
  wire lane_abort = u_dut.u_sequencer.lane_abort;
  wire holding = u_dut.u_records.holding;
  wire control_enable = u_dut.u_records.g_control_gate.control_enable;
  longint first_valid = -1;
  longint abort_cycle = -1;
  bit window_hit = 1'b0;
  bit stale_ready = 1'b0;
  bit tracing = 1'b0;

  always @(posedge clk) begin
    if (record_valid === 1'b1 && first_valid < 0)
      first_valid = cycle;
    if (lane_abort === 1'b1 && abort_cycle < 0) begin
      abort_cycle = cycle;
      window_hit = record_valid === 1'b1 && record_ready === 1'b0 && holding === 1'b0;
    end
    if (record_ready === 1'b1 && record_valid === 1'b0 && holding === 1'b0)
      stale_ready = 1'b1;
    if (tracing)
      $display("records-abort: trace %0d lane_abort=%b record_valid=%b record_ready=%b holding=%b control_enable=%b spur_tvalid=%b",
               cycle, lane_abort, record_valid, record_ready, holding, control_enable, spur_tvalid);
  end

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
  endtask

  // Present pairs of a fixed pseudo-random sequence, each held until both streams take it
  logic [31:0] noise = 32'h1234_5678;
  task automatic stream(input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      phase_a_tdata = noise[15:0];
      phase_b_tdata = noise[31:16];
      phase_a_tvalid = 1'b1;
      phase_b_tvalid = 1'b1;
      do @(posedge clk); while (!(phase_a_tready === 1'b1 && phase_b_tready === 1'b1));
      @(negedge clk);
      phase_a_tvalid = 1'b0;
      phase_b_tvalid = 1'b0;
    end
  endtask

  int abort_delay;
  string log_name;
  longint stream_end;
  longint abort_write;

  initial begin
    if (!$value$plusargs("abort_delay=%d", abort_delay))
      abort_delay = 0;
    if (!$value$plusargs("port_log=%s", log_name))
      log_name = "ports.log";
    port_log = $fopen(log_name, "w");

    // Reset both domains
    #(10 * PERIOD_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Pass every bin, so that the first record follows the transform straight away
    $display("records-abort: settings, then the first sweep with ABORT %0d cycles after its last pair", abort_delay);
    cfg_write(ADDR_OFFSETS, 32'd1);
    cfg_write(ADDR_DECIM, 32'd8);
    cfg_write(ADDR_FRAMES, 32'd1);
    cfg_write(ADDR_FRACTION, 32'd0);
    cfg_write(ADDR_THRESHOLD, 32'd0);
    cfg_write(ADDR_FLOOR, 32'd0);
    cfg_write(ADDR_BAND, 32'd128);
    cfg_write(ADDR_OFFSET0, 32'd0);
    cfg_write(ADDR_CTRL, 32'h1);
    stream(PAIRS);

    // Abort the first sweep, with the trace on around it
    tracing = $test$plusargs("trace");
    stream_end = cycle;
    repeat (abort_delay) @(posedge clk);
    abort_write = cycle;
    cfg_write(ADDR_CTRL, 32'h2);
    repeat (40) @(posedge clk);
    tracing = 1'b0;
    repeat (3000) @(posedge clk);
    $display("records-abort: last pair at cycle %0d, ABORT written from cycle %0d, first record_valid at cycle %0d, abort at the lane at cycle %0d, %0d records out",
             stream_end, abort_write, first_valid, abort_cycle, records);
    if (window_hit)
      $display("records-abort: the abort landed in the hand-over (record_valid high, record_ready low, nothing held)");
    else
      $display("records-abort: the abort missed the hand-over");
    if (stale_ready)
      $display("records-abort: record_ready stayed high with no record offered or held");

    // Second sweep, whose first record shows whether a stale record_ready was left
    records = 0;
    first_beat = -1;
    tracing = $test$plusargs("trace");
    cfg_write(ADDR_CTRL, 32'h1);
    stream(PAIRS);
    wait (first_beat >= 0);
    repeat (20) @(posedge clk);
    tracing = 1'b0;
    repeat (20000) @(posedge clk);
    $display("records-abort: second sweep, first beat at cycle %0d, %0d records, %0d beats in all", first_beat,
             records, beats);
    $fclose(port_log);
    $finish;
  end

endmodule
