{
  "top": "sardinia_fac",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_drm_pkg.sv",
    "rtl/sf_phasor_pkg.sv",
    "rtl/sf_estimator_pkg.sv",
    "rtl/sf_acquisition.sv",
    "rtl/sf_acs_array.sv",
    "rtl/sf_axi_slave.sv",
    "rtl/sf_cell_store.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_crc_alarm.sv",
    "rtl/sf_estimator.sv",
    "rtl/sf_fac_decoder.sv",
    "rtl/sf_fac_front.sv",
    "rtl/sf_frame_sync.sv",
    "rtl/sf_freq_interp.sv",
    "rtl/sf_gain_ref.sv",
    "rtl/sf_guard_corr.sv",
    "rtl/sf_input_stage.sv",
    "rtl/sf_pilot_track.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_sram_256x64.sv",
    "rtl/sf_sram_512x32.sv",
    "rtl/sf_sram_512x64.sv",
    "rtl/sf_status_regs.sv",
    "rtl/sf_traceback.sv",
    "rtl/sf_tref_corr.sv",
    "rtl/sf_viterbi.sv",
    "rtl/sardinia_fac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.81,
      "target_ns": 8.81
    },
    {
      "port": "axi_clk",
      "period_ns": 17.62,
      "target_ns": 17.62
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sardinia_fac_tb",
    "files": [
      "tb/sardinia_fac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=mode_c_channel",
      "+test=mode_d_min_gap",
      "+test=acquisition",
      "+test=fac",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=restart",
      "+test=axi",
      "+test=tracker"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
