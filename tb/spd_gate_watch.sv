// Clock gate watch

package spd_gate_watch_pkg;

  // Port state, written by spd_gate_quiet on clk
  bit quiet = 1'b0;
  bit resets_released = 1'b0;
  bit core_in_reset = 1'b0;
  bit ports_in_reset = 1'b0;
  bit test_asked = 1'b0;
  bit sweep_waiting = 1'b0;

  // Totals over every watched gate, multiplier and memory
  int gates = 0;
  int idle_gates = 0;
  longint reset_edges = 0;
  longint quiet_edges = 0;
  longint idle_quiet_edges = 0;
  longint allowed_edges = 0;
  longint sweep_edges = 0;
  int multipliers = 0;
  longint product_changes = 0;
  longint operand_changes = 0;
  int transforms = 0;
  longint transform_loads = 0;
  longint transform_product_changes = 0;
  int memories = 0;
  longint accesses = 0;
  longint test_accesses = 0;
  int unit_gates = 0;
  longint unit_work_edges = 0;
  longint unit_idle_edges = 0;
  longint faults = 0;

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// Port side of the watch, bound to the block's top
module spd_gate_quiet #(
  parameter int SETTLE_CYCLES = 64
) (
  input logic clk,
  input logic rst_n,
  input logic cfg_rst_n,
  input logic cfg_req,
  input logic cfg_we,
  input logic [7:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic cfg_ack,
  input logic phase_a_tvalid,
  input logic phase_b_tvalid,
  input logic spur_tvalid,
  input logic mbist_en,
  input logic mbist_wen,
  input logic mbist_ren,
  input logic scan_en,
  input logic test_mode
);
  import spd_gate_watch_pkg::*;

  int unsigned calm_cycles = 0;
  int unsigned released_cycles = 0;
  bit input_seen = 1'b0;
  longint quiet_cycles = 0;

  // Both resets low put every gate of both domains into reset
  always @* begin
    core_in_reset = rst_n !== 1'b1;
    ports_in_reset = rst_n === 1'b0 && cfg_rst_n === 1'b0;
  end

  // Forget the inputs of the last core reset's era
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1)
      input_seen <= 1'b0;
    else if (phase_a_tvalid !== 1'b0 || phase_b_tvalid !== 1'b0)
      input_seen <= 1'b1;
  end

  // Follow the sweep from the writes of CTRL (START bit 0, ABORT bit 1). A sweep that was started waits
  // for input as long as the window stays quiet, since any pair ends the quiet windows until the next reset.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1)
      sweep_waiting <= 1'b0;
    else if (cfg_req === 1'b1 && cfg_we === 1'b1 && cfg_addr === 8'h01 && cfg_wdata[1] === 1'b1)
      sweep_waiting <= 1'b0;
    else if (cfg_req === 1'b1 && cfg_we === 1'b1 && cfg_addr === 8'h01 && cfg_wdata[0] === 1'b1)
      sweep_waiting <= 1'b1;
  end

  // Count the cycles since the last activity at any port
  always @(posedge clk) begin
    bit busy;
    busy = rst_n !== 1'b1 || cfg_rst_n !== 1'b1 || cfg_req !== 1'b0 || cfg_ack !== 1'b0
           || phase_a_tvalid !== 1'b0 || phase_b_tvalid !== 1'b0 || spur_tvalid !== 1'b0
           || mbist_en !== 1'b0 || mbist_wen !== 1'b0 || mbist_ren !== 1'b0
           || scan_en !== 1'b0 || test_mode !== 1'b0;
    calm_cycles <= busy ? 0 : calm_cycles + 1;
    released_cycles <= rst_n === 1'b1 && cfg_rst_n === 1'b1 ? released_cycles + 1 : 0;
    resets_released <= released_cycles >= 8;
    quiet <= !busy && !input_seen && calm_cycles >= SETTLE_CYCLES;
    test_asked <= mbist_wen === 1'b1 || mbist_ren === 1'b1;
    if (quiet)
      quiet_cycles++;
  end

  final begin
    $write("gate watch: %0d gates, %0d idle gates, %0d edges checked in reset, ", gates, idle_gates, reset_edges);
    $write("%0d quiet cycles, %0d gate edges checked quiet, ", quiet_cycles, quiet_edges);
    $write("%0d idle gate edges checked quiet, %0d held-word edges allowed, ", idle_quiet_edges, allowed_edges);
    $write("%0d sweep-wait edges allowed, ", sweep_edges);
    $write("%0d multipliers, %0d product changes checked, ", multipliers, product_changes);
    $write("%0d operand changes checked, ", operand_changes);
    $write("%0d transforms, %0d transform loads checked, ", transforms, transform_loads);
    $write("%0d transform product changes checked, ", transform_product_changes);
    $write("%0d memories, %0d accesses checked, ", memories, accesses);
    $write("%0d memory test accesses checked, ", test_accesses);
    $write("%0d unit gates, %0d unit work edges checked, ", unit_gates, unit_work_edges);
    $display("%0d unit idle edges checked, %0d faults", unit_idle_edges, faults);
  end

endmodule

// Gate side of the watch, bound to each clock gate
module spd_gate_watch #(
  parameter bit PORT_RESET = 1'b0,
  parameter int REPORT_LIMIT = 3
) (
  input logic clk,
  input logic rst_n,
  input logic gated_clk
);
  import spd_gate_watch_pkg::*;

  longint gated_edges = 0;
  longint judged_edges = 0;
  bit reset_before = 1'b0;
  bit must_pass = 1'b0;
  bit must_stop = 1'b0;
  int closed_in_reset = 0;
  int open_in_quiet = 0;
  int unknown_clock = 0;
  bit held_words = 1'b0;
  bit idle_gate = 1'b0;
  bit sweep_gate = 1'b0;

  // Let the register port's held-word gate run while no request is up. Its enable is ~req_level by design,
  // and the clock-gating table does not list it, so its edges are counted and reported apart. The gates that
  // only IDLE_GATES builds (input stage, register file, sequencer, records, BIST) are judged like the others
  // and counted apart, so that a block that should have them can be checked for them. The sequencer's own
  // gate there runs while a sweep waits for input, which the clock-gating rules allow (its wait state).
  initial begin
    gates++;
    held_words = contains($sformatf("%m"), "u_cfg_port.u_held_gate");
    idle_gate = contains($sformatf("%m"), "g_input_gates.") || contains($sformatf("%m"), "g_control_gate.");
    if (idle_gate)
      idle_gates++;
    sweep_gate = contains($sformatf("%m"), "u_sequencer.g_control_gate.");
  end

  // Take the reset at the gate, or on a netlist without the wrapper both reset ports
  function automatic bit in_reset();
    return PORT_RESET ? ports_in_reset : rst_n === 1'b0;
  endfunction

  always @(posedge gated_clk)
    gated_edges++;

  // Flag a gated clock that turns unknown once its gate is out of reset, since its enable is then unknown
  always @(gated_clk) begin
    if ($isunknown(gated_clk) && (PORT_RESET ? resets_released : rst_n === 1'b1)) begin
      faults++;
      unknown_clock++;
      if (unknown_clock <= REPORT_LIMIT)
        $error("gate watch: %m gated clock unknown out of reset");
    end
  end

  // Decide at each edge of the gate's clock what the gated clock must do
  always @(posedge clk) begin
    must_pass = reset_before && in_reset();
    must_stop = quiet && !in_reset() && !held_words && !(sweep_gate && sweep_waiting);
    if (must_pass)
      reset_edges++;
    if (must_stop)
      quiet_edges++;
    if (must_stop && idle_gate)
      idle_quiet_edges++;
  end

  // Judge the edge once the gated clock has risen or stayed low
  always @(negedge clk) begin
    bit passed;
    passed = gated_edges != judged_edges;
    judged_edges = gated_edges;
    if (must_pass && !passed) begin
      faults++;
      closed_in_reset++;
      if (closed_in_reset <= REPORT_LIMIT)
        $error("gate watch: %m stopped a clock edge in reset");
    end
    if (quiet && held_words && passed)
      allowed_edges++;
    if (quiet && sweep_gate && sweep_waiting && passed)
      sweep_edges++;
    if (must_stop && passed) begin
      faults++;
      open_in_quiet++;
      if (open_in_quiet <= REPORT_LIMIT)
        $error("gate watch: %m passed a clock edge with no activity at the ports");
    end
    must_pass = 1'b0;
    must_stop = 1'b0;
    reset_before = in_reset();
  end

endmodule

// Operand side of the watch, bound to each lane multiplier: a product changes only three edges after a load,
// and the held operands change only on a load
module spd_product_watch #(
  parameter int REPORT_LIMIT = 3
) (
  input logic               clk,
  input logic               load,
  input logic        [67:0] operands,
  input logic signed [34:0] re,
  input logic signed [34:0] im
);
  import spd_gate_watch_pkg::*;

  logic [34:0] last_re;
  logic [34:0] last_im;
  logic [67:0] last_operands;
  logic [2:0] loads = '0;
  int unexpected = 0;
  int unloaded = 0;

  initial multipliers++;

  // Compare the product that the last edge left with the one before
  always @(posedge clk) begin
    if (!core_in_reset && (re !== last_re || im !== last_im)) begin
      product_changes++;
      if (loads[2] !== 1'b1) begin
        faults++;
        unexpected++;
        if (unexpected <= REPORT_LIMIT)
          $error("gate watch: %m product changed with no operand load three edges before");
      end
    end
    if (!core_in_reset && operands !== last_operands && !$isunknown(last_operands)) begin
      operand_changes++;
      if (loads[0] !== 1'b1) begin
        faults++;
        unloaded++;
        if (unloaded <= REPORT_LIMIT)
          $error("gate watch: %m operands changed with no load at the edge before");
      end
    end
    last_re = re;
    last_im = im;
    last_operands = operands;
    loads = {loads[1:0], load === 1'b1};
  end

endmodule

// Engine side of the watch, bound to each transform. The transform runs in four-cycle periods and loads the
// multiplier in two slots of each, in the butterfly and in the cross-product pass, so no more than two
// loads fall in any four engine cycles. Its product register takes the multiplier's output only in slots 2
// and 3, the second half of each period.
module spd_transform_watch #(
  parameter int REPORT_LIMIT = 3
) (
  input logic        clk,
  input logic        load,
  input logic        product_load,
  input logic [39:0] product
);
  import spd_gate_watch_pkg::*;

  logic [2:0] loads = '0;
  logic [39:0] last_product;
  logic product_loaded = 1'b0;
  int crowded = 0;
  int unloaded = 0;

  initial transforms++;

  // Count this edge's load with the three before it
  always @(posedge clk) begin
    if (!core_in_reset && load === 1'b1) begin
      transform_loads++;
      if (32'(loads[0]) + 32'(loads[1]) + 32'(loads[2]) >= 2) begin
        faults++;
        crowded++;
        if (crowded <= REPORT_LIMIT)
          $error("gate watch: %m loaded the multiplier a third time within four engine cycles");
      end
    end
    loads = {loads[1:0], !core_in_reset && load === 1'b1};
  end

  // Compare the product register that the last edge left with the one before
  always @(posedge clk) begin
    if (!core_in_reset && product !== last_product && !$isunknown(last_product)) begin
      transform_product_changes++;
      if (!product_loaded) begin
        faults++;
        unloaded++;
        if (unloaded <= REPORT_LIMIT)
          $error("gate watch: %m product register changed outside slots 2 and 3");
      end
    end
    last_product = product;
    product_loaded = product_load === 1'b1;
  end

endmodule

// Memory side of the watch, bound to each SRAM macro: no write reads through, and a frame word is read once
// between writes, since the transform reads each word once a stage and writes it back in place. The BIST
// unit registers each port request once, so a test access at the macro needs a request at the edge before.
module spd_memory_watch #(
  parameter int REPORT_LIMIT = 3
) (
  input logic       clk,
  input logic       men,
  input logic       wen,
  input logic       ren,
  input logic [7:0] addr,
  input logic       bist_en,
  input logic       bist_men
);
  import spd_gate_watch_pkg::*;

  bit frame = 1'b0;
  bit [255:0] read_since_write = '0;
  int write_through = 0;
  int read_again = 0;
  int test_unasked = 0;

  initial begin
    memories++;
    frame = contains($sformatf("%m"), "u_frame_");
  end

  // Judge each access of the functional port
  always @(posedge clk) begin
    if (bist_en === 1'b0 && men === 1'b1 && !$isunknown({wen, ren, addr})) begin
      accesses++;
      if (wen && ren) begin
        faults++;
        write_through++;
        if (write_through <= REPORT_LIMIT)
          $error("gate watch: %m wrote address %0d with the read enable high", addr);
      end
      if (wen) begin
        read_since_write[addr] = 1'b0;
      end else if (frame) begin
        if (read_since_write[addr]) begin
          faults++;
          read_again++;
          if (read_again <= REPORT_LIMIT)
            $error("gate watch: %m read address %0d again with no write since its last read", addr);
        end
        read_since_write[addr] = 1'b1;
      end
    end
    if (bist_en === 1'b1 && bist_men === 1'b1) begin
      test_accesses++;
      if (!test_asked) begin
        faults++;
        test_unasked++;
        if (test_unasked <= REPORT_LIMIT)
          $error("gate watch: %m took a memory test access with no write or read at the port the edge before");
      end
    end
  end

endmodule

// Unit side of the watch, bound to each gate below the engine gate. The quiet windows above never see these
// gates, since the engine clock runs for some other unit's work whenever one of them could be held open.
// Each is judged at every edge of its parent clock against its own unit's work instead: the unit clock must
// pass the edge after work and stop at every other. DELAY is the number of parent edges from the work to the
// edge that it opens.
module spd_unit_watch #(
  parameter int DELAY = 1,
  parameter int REPORT_LIMIT = 3
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic work,
  input logic unit_clk
);
  import spd_gate_watch_pkg::*;

  longint unit_edges = 0;
  longint judged_edges = 0;
  logic [DELAY-1:0] history = '0;
  bit reset_seen = 1'b1;
  bit must_pass = 1'b0;
  bit must_stop = 1'b0;
  int stopped_on_work = 0;
  int passed_without_work = 0;

  initial unit_gates++;

  always @(posedge unit_clk)
    unit_edges++;

  // Note any reset since the last parent edge, since the gate is open in reset and lets the next edge pass
  always @(rst_n)
    if (rst_n !== 1'b1)
      reset_seen = 1'b1;

  // Shift in the work that this edge ends, and decide what the unit clock must do. Scan shift opens every
  // gate, so those edges are not judged either way.
  always @(posedge clk) begin
    bit exempt;
    history = rst_n === 1'b1 ? DELAY'({history, work === 1'b1}) : '0;
    exempt = reset_seen || rst_n !== 1'b1 || scan_en !== 1'b0;
    must_pass = !exempt && history[DELAY-1];
    must_stop = !exempt && !history[DELAY-1];
    reset_seen = rst_n !== 1'b1;
    if (must_pass)
      unit_work_edges++;
    if (must_stop)
      unit_idle_edges++;
  end

  // Judge the edge once the unit clock has risen or stayed low
  always @(negedge clk) begin
    bit passed;
    passed = unit_edges != judged_edges;
    judged_edges = unit_edges;
    if (must_pass && !passed) begin
      faults++;
      stopped_on_work++;
      if (stopped_on_work <= REPORT_LIMIT)
        $error("gate watch: %m stopped a unit clock edge that its work needed");
    end
    if (must_stop && passed) begin
      faults++;
      passed_without_work++;
      if (passed_without_work <= REPORT_LIMIT)
        $error("gate watch: %m passed a unit clock edge with no work in the cycle before");
    end
    must_pass = 1'b0;
    must_stop = 1'b0;
  end

endmodule
