rtl/spd_sync.sv
rtl/spd_reset_sync.sv
rtl/spd_clock_gate.sv
rtl/spd_clock_mux.sv
rtl/spd_sram.sv
rtl/spd_input.sv
rtl/spd_zoom_sine_table.sv
rtl/spd_zoom_multiplier.sv
rtl/spd_zoom.sv
rtl/spd_cmul.sv
rtl/spd_fft.sv
rtl/spd_accum.sv
rtl/spd_coherence.sv
rtl/spd_lane.sv
rtl/spd_records.sv
rtl/spd_mbist.sv
rtl/spd_sequencer.sv
rtl/spd_regfile.sv
rtl/spd_cfg_port.sv
rtl/spd_one_lane.sv
