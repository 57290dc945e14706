// Record hand-over watch

// Bound to each record arbiter. A lane's record_ready must fall in the cycle after its record_valid was
// low, whatever the arbiter's clock gate does. An abort can take record_valid away while record_ready is
// up, and with the arbiter empty only the gate's record_ready term lets ready fall before the next record.
module spd_records_watch #(
  parameter int LANES = 2,
  parameter int REPORT_LIMIT = 3
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [LANES-1:0] record_valid,
  input logic [LANES-1:0] record_ready
);

  longint stale_checked = 0;
  longint handovers = 0;
  int faults = 0;
  logic [LANES-1:0] stale = '0;

  // Judge each edge out of reset and out of shift
  always @(posedge clk) begin
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      stale <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (stale[lane]) begin
          stale_checked++;
          if (record_ready[lane] !== 1'b0) begin
            faults++;
            // Report as the clock gate watch does, so that the watch scripts count the fault
            if (faults <= REPORT_LIMIT)
              $error("gate watch: %m lane %0d kept record_ready a cycle after record_valid fell", lane);
          end
        end
        if (record_valid[lane] === 1'b1 && record_ready[lane] === 1'b1)
          handovers++;
      end
      stale <= record_ready & ~record_valid;
    end
  end

  // Report the figures only where asked, since the bench's last line has to stay its verdict
  final
    if ($test$plusargs("records_watch_report"))
      $display("records watch: %m %0d hand-overs, %0d ready-without-valid cycles checked, %0d faults",
               handovers, stale_checked, faults);

endmodule
