{
  "top": "mda_top",
  "files": [
    "rtl/mda_pkg.sv",
    "rtl/mda_ctrl_pkg.sv",
    "rtl/mda_autospectrum.sv",
    "rtl/mda_axi_regs.sv",
    "rtl/mda_bank.sv",
    "rtl/mda_bank_array.sv",
    "rtl/mda_bank_pair.sv",
    "rtl/mda_clock_gate.sv",
    "rtl/mda_core_ctrl.sv",
    "rtl/mda_divider.sv",
    "rtl/mda_lane.sv",
    "rtl/mda_lane_framing.sv",
    "rtl/mda_multiplier.sv",
    "rtl/mda_period_acc.sv",
    "rtl/mda_products.sv",
    "rtl/mda_record_end.sv",
    "rtl/mda_ref_broadcast.sv",
    "rtl/mda_reset_sync.sv",
    "rtl/mda_reset_sync_clocked.sv",
    "rtl/mda_result_unit.sv",
    "rtl/mda_rotator.sv",
    "rtl/mda_sequencer.sv",
    "rtl/mda_sram_1p_256x64.sv",
    "rtl/mda_sram_2p_512x16.sv",
    "rtl/mda_sram_2p_512x32.sv",
    "rtl/mda_sync_level.sv",
    "rtl/mda_top.sv",
    "rtl/mda_update_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mda_top_tb",
    "files": [
      "tb/mda_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=gaps",
      "+test=sizes",
      "+test=results",
      "+test=errors",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mda_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "mda_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
