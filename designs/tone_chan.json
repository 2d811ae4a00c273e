{
  "top": "tone_chan",
  "files": [
    "rtl/tone_chan.sv",
    "rtl/tc_nco.sv",
    "rtl/tc_sine_rom.sv",
    "rtl/tc_mixer.sv",
    "rtl/tc_cic.sv",
    "rtl/tc_power.sv",
    "rtl/tc_accum.sv",
    "rtl/tc_clock_ctl.sv",
    "rtl/bfa_sram_2p512x32.sv",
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
    "top": "deneb_bfa_tb",
    "files": [
      "rtl/bfa_adc_in.sv",
      "rtl/bfa_axis_out.sv",
      "rtl/bfa_clkmux.sv",
      "rtl/bfa_clock_nand2.sv",
      "rtl/bfa_result_fifo.sv",
      "rtl/bfa_ring.sv",
      "rtl/bfa_rst_sync.sv",
      "rtl/bfa_seq.sv",
      "rtl/bfa_sync.sv",
      "rtl/bfa_sync_noreset.sv",
      "rtl/deneb_bfa.sv",
      "rtl/fll_div.sv",
      "rtl/fll_norm.sv",
      "rtl/fll_pair.sv",
      "rtl/fll_pi.sv",
      "rtl/fll_pwl.sv",
      "rtl/fll_state.sv",
      "tb/deneb_bfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tone0",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=lr_switch",
      "+test=averages",
      "+test=lengths",
      "+test=tone_off",
      "+test=overflow",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=early",
      "+test=update_mid",
      "+test=stalls",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfa_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
