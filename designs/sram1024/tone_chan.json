{
  "top": "tone_chan",
  "files": [
    "rtl/tone_chan.sv",
    "rtl/tc_nco.sv",
    "rtl/tc_sine_rom.sv",
    "rtl/tc_mixer.sv",
    "rtl/tc_cic.sv",
    "rtl/tc_power.sv",
    "rtl/sram1024/tc_accum.sv",
    "rtl/tc_clock_ctl.sv",
    "rtl/sram1024/bfa_sram_2p1024x32.sv",
    "rtl/bfa_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tone_chan_tb",
    "files": [
      "tb/tone_chan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+workload",
      "+seed=1",
      "+seed=2",
      "+seed=3",
      "+seed=4",
      "+seed=5",
      "+seed=6",
      "+seed=7 +saturate",
      "+seed=8 +test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfa_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
