# Luzonite-SPD sign-off settings that follow the implementation, shared by both speed grades. Each grade's
# configuration includes its locked limits and this file, and sets the core period of its at-speed modes.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, and the RTL ties scan_out low"

# Scan capture runs at the shift clock, 25 MHz, with both clocks on clk
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0

# Test modes reuse the functional port budgets, since the hub and the register port master are the same
# whatever the block's mode, and the specification gives no figure of their own.
[[timing.port]]
name = ["phase_*", "spur_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["mbist_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# In test mode the reset synchronizers are bypassed and the tester drives both resets as clk inputs, so
# they get the scan ports' budget. This entry comes before the register port's, which cfg_rst_n also matches.
[[timing.port]]
name = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]

# The register port moves to clk in test mode, and keeps its functional budget there
[[timing.port]]
name = ["cfg_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports, in every mode. The chip's test access drives scan_in and samples scan_out at the west edge
# like the hub does at the south edge, so they take the hub's budget of 3.0 ns, 40% of 7.52 ns and 45% of
# 6.66 ns. The SCD pins are timed in every mode, so the same figure also holds the chain ends short in func
# and mbist, and at 40 ns in shift it leaves the tester 37 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Coverage exclusions. Each saturating branch below is kept in the RTL because the format requires it,
# and the design specification derives why no input of the block reaches it.

[[coverage.exclude]]
module = "spd_accum"
text = ["value > 33'sh0_7FFF_FFFF", "value < -33'sh0_8000_0000", "if (value[32]) begin"]
reason = "within 4,096 frames the cross sums stay below 2**30 and the magnitude sum below 1.5 * 2**30 (design specification, Accumulate unit, bound on the sums), so sat32 and usat32 never limit"

[[coverage.exclude]]
module = "spd_fft"
text = ["value > 24'sd524287", "value < -24'sd524288"]
reason = "with both transformed samples at most 2**15 plus eight rounding steps in magnitude, each kept product component is at most about 2**18, half the 20-bit range (design specification, Cross product and magnitude)"

[[coverage.exclude]]
module = "spd_fft"
text = ["value > 20'sd32767", "value < -20'sd32768"]
reason = "a butterfly output passes 16 bits only when a sample's magnitude exceeds 2**15 by its rounding steps and lies along an axis, which needs a full-scale tone aligned to a bin at the window's peak; the zoom unit's gain of at most one keeps every bench case below it"

[[coverage.exclude]]
module = "spd_regfile"
text = ["return (total > 17'h0FFFF) ? 16'hFFFF : total[15:0];"]
reason = "the dropped-frame counter saturates only after 65,535 drops, and at every decimation from 8 up the engine's about 4,650 cycles per frame (4,647 before the 150 MHz grade's two added cycles) are shorter than the 8,192-cycle fill, so no frame is dropped in any bench run"

# Clock-domain crossings between clk and cfg_clk, and the asynchronous resets

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_regfile.ack_level"]
reason = "the four-phase handshake of the register port: the request level enters the clk domain and the acknowledge level the cfg_clk domain, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_we", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "the held request words change only while the request level is low and are taken by the core after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.held_rdata"]
reason = "the held read word is written before the acknowledge level rises and is taken by the port after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer in every domain it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives both resets directly on clk"
