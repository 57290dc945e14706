{
  "top": "spd",
  "files": [
    "rtl/spd_sync.sv",
    "rtl/spd_reset_sync.sv",
    "rtl/spd_clock_gate.sv",
    "rtl/spd_clock_mux.sv",
    "rtl/spd_sram.sv",
    "rtl/spd_input.sv",
    "rtl/spd_zoom_sine_table.sv",
    "rtl/spd_zoom_multiplier.sv",
    "rtl/spd_zoom.sv",
    "rtl/spd_cmul.sv",
    "rtl/spd_fft.sv",
    "rtl/spd_accum.sv",
    "rtl/spd_coherence.sv",
    "rtl/spd_lane.sv",
    "rtl/spd_records.sv",
    "rtl/spd_mbist.sv",
    "rtl/spd_sequencer.sv",
    "rtl/spd_regfile.sv",
    "rtl/spd_cfg_port.sv",
    "rtl/spd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spd_tb",
    "files": [
      "tb/spd_tb_pkg.sv",
      "tb/spd_tb.sv"
    ],
    "inc": [],
    "defines": {
      "SPD_TB_LANES": 2
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_lane",
      "+test=regs",
      "+test=resets",
      "+test=sweep3",
      "+test=silent",
      "+test=fractions",
      "+test=levels",
      "+test=mbist",
      "+test=decim",
      "+test=resets +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/spd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
