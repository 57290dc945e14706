// Long average monitors

// Bound to each lane. Records the highest frame count and which of the counter's bits rose and fell.
module spd_long_frames_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic [12:0] frames_taken
);

  logic [12:0] highest = '0;
  logic [12:0] previous = '0;
  logic [12:0] risen = '0;
  logic [12:0] fallen = '0;

  // Sample on the free-running clock, so that every value of the counter is seen
  always @(posedge clk) begin
    if (rst_n === 1'b1 && !$isunknown(frames_taken)) begin
      risen <= risen | (frames_taken & ~previous);
      fallen <= fallen | (~frames_taken & previous);
      previous <= frames_taken;
      if (frames_taken > highest)
        highest <= frames_taken;
    end
  end

  // Report, and fail the run if the lane never took a frame
  final begin
    $display("long monitor: %m frames_taken highest %0d, bits 12..0 rose %013b, fell %013b",
             highest, risen, fallen);
    if (highest == 0)
      $display("long monitor: FAIL %m saw no frame taken");
  end

endmodule

// Bound to each accumulate unit. Records the highest magnitude sum that it writes and which bits it
// reached.
module spd_long_sum_monitor (
  input logic        clk,
  input logic        write_valid,
  input logic [7:0]  write_bin,
  input logic [31:0] msum_next
);

  longint writes = 0;
  logic [31:0] highest = '0;
  logic [7:0] highest_bin = '0;
  logic [31:0] reached = '0;

  // Take the word registered into mag_din at this edge
  always @(posedge clk) begin
    if (write_valid === 1'b1) begin
      writes++;
      reached <= reached | msum_next;
      if (msum_next > highest) begin
        highest <= msum_next;
        highest_bin <= write_bin;
      end
    end
  end

  // Report, and fail the run if the unit never wrote a sum
  final begin
    $display("long monitor: %m %0d writes, msum highest %0d (0x%08h) in bin %0d, bits 31..24 reached %08b",
             writes, highest, highest, highest_bin, reached[31:24]);
    if (writes == 0)
      $display("long monitor: FAIL %m saw no magnitude sum written");
  end

endmodule
