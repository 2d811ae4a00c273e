{
  "top": "deneb_bfa",
  "files": [
    "rtl/bfa_adc_in.sv",
    "rtl/bfa_axis_out.sv",
    "rtl/bfa_clkmux.sv",
    "rtl/bfa_clock_gate.sv",
    "rtl/bfa_clock_nand2.sv",
    "rtl/bfa_result_fifo.sv",
    "rtl/bfa_ring.sv",
    "rtl/bfa_rst_sync.sv",
    "rtl/bfa_seq.sv",
    "rtl/sram1024/bfa_sram_2p1024x32.sv",
    "rtl/bfa_sync.sv",
    "rtl/bfa_sync_noreset.sv",
    "rtl/deneb_bfa.sv",
    "rtl/fll_div.sv",
    "rtl/fll_norm.sv",
    "rtl/fll_pair.sv",
    "rtl/fll_pi.sv",
    "rtl/fll_pwl.sv",
    "rtl/sram1024/fll_state.sv",
    "rtl/sram1024/tc_accum.sv",
    "rtl/tc_cic.sv",
    "rtl/tc_clock_ctl.sv",
    "rtl/tc_mixer.sv",
    "rtl/tc_nco.sv",
    "rtl/tc_power.sv",
    "rtl/tc_sine_rom.sv",
    "rtl/tone_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hr",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_lr",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_sys",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sys_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deneb_bfa_tb",
    "files": [
      "tb/deneb_bfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=lr_switch",
      "+test=averages",
      "+test=lengths",
      "+test=tone_off_test_mode",
      "+test=overflow_frozen",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=early",
      "+test=update_mid",
      "+test=stalls",
      "+test=freeze"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfa_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "tone_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
