{
  "top": "spd",
  "files": [
    "build/spd_eco/src/rtl/spd_sync.sv",
    "build/spd_eco/src/rtl/spd_reset_sync.sv",
    "build/spd_eco/src/rtl/spd_clock_gate.sv",
    "build/spd_eco/src/rtl/spd_clock_mux.sv",
    "build/spd_eco/src/rtl/spd_sram.sv",
    "build/spd_eco/src/rtl/spd_input.sv",
    "build/spd_eco/src/rtl/spd_zoom_sine_table.sv",
    "build/spd_eco/src/rtl/spd_zoom_multiplier.sv",
    "build/spd_eco/src/rtl/spd_zoom.sv",
    "build/spd_eco/src/rtl/spd_cmul.sv",
    "build/spd_eco/src/rtl/spd_fft.sv",
    "build/spd_eco/src/rtl/spd_accum.sv",
    "build/spd_eco/src/rtl/spd_coherence.sv",
    "build/spd_eco/src/rtl/spd_lane.sv",
    "build/spd_eco/src/rtl/spd_records.sv",
    "build/spd_eco/src/rtl/spd_mbist.sv",
    "build/spd_eco/src/rtl/spd_sequencer.sv",
    "build/spd_eco/src/rtl/spd_regfile.sv",
    "build/spd_eco/src/rtl/spd_cfg_port.sv",
    "build/spd_eco/src/rtl/spd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.66,
      "target_ns": 6.66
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
      "build/spd_eco/src/tb/spd_tb_pkg.sv",
      "build/spd_eco/src/tb/spd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/spd_eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/spd_eco/src/tests/cases",
      "+test=idle +cases=build/spd_eco/src/tests/cases",
      "+test=one_lane +cases=build/spd_eco/src/tests/cases",
      "+test=regs +cases=build/spd_eco/src/tests/cases",
      "+test=resets +cases=build/spd_eco/src/tests/cases",
      "+test=sweep3 +cases=build/spd_eco/src/tests/cases",
      "+test=silent +cases=build/spd_eco/src/tests/cases",
      "+test=fractions +cases=build/spd_eco/src/tests/cases",
      "+test=levels +cases=build/spd_eco/src/tests/cases",
      "+test=mbist +cases=build/spd_eco/src/tests/cases",
      "+test=decim +cases=build/spd_eco/src/tests/cases",
      "+test=resets +seed=5 +cases=build/spd_eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/spd_eco/src/model/spd_model.py",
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
