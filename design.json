{
  "top": "viseu_dmap",
  "files": [
    "rtl/dmap_pkg.sv",
    "rtl/dmap_sync.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_sram.sv",
    "rtl/dmap_clock_control.sv",
    "rtl/dmap_ahb_regs.sv",
    "rtl/dmap_config_cdc.sv",
    "rtl/dmap_status_cdc.sv",
    "rtl/dmap_input.sv",
    "rtl/dmap_cell_store.sv",
    "rtl/dmap_prior_store.sv",
    "rtl/dmap_sequencer.sv",
    "rtl/dmap_candidates.sv",
    "rtl/dmap_lane.sv",
    "rtl/dmap_fold.sv",
    "rtl/dmap_output.sv",
    "rtl/dmap_mbist.sv",
    "rtl/viseu_dmap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dmap",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "dmap_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/workload",
      "+test=rate +case=tests/cases/rate",
      "+test=unrotated +case=tests/cases/unrotated +seed=2",
      "+test=long +case=tests/cases/long",
      "+test=ring +case=tests/cases/ring_config_change +seed=3",
      "+test=stress +case=tests/cases/qam16_3_passes +seed=4",
      "+test=back_to_back +case=tests/cases/back_to_back +seed=5",
      "+test=block_queue +case=tests/cases/block_queue",
      "+test=dmap_reset +case=tests/cases/dmap_reset +seed=6",
      "+test=hresetn +case=tests/cases/hresetn +seed=7",
      "+test=registers +case=tests/cases/framing +seed=8",
      "+test=passes +case=tests/cases/passes +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmap_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_115.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 302 755 (DVB-T2)"
    ]
  }
}
