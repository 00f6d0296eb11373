{
  "top": "negombo_mev",
  "files": [
    "rtl/mev_sync.sv",
    "rtl/mev_reset_sync.sv",
    "rtl/mev_clock_gate.sv",
    "rtl/mev_iso_and.sv",
    "rtl/mev_iso_or.sv",
    "rtl/mev_bank_ram.sv",
    "rtl/mev_landing.sv",
    "rtl/mev_merge_node.sv",
    "rtl/mev_accumulator.sv",
    "rtl/mev_octet.sv",
    "rtl/mev_event.sv",
    "rtl/mev_mbist.sv",
    "rtl/mev_readout.sv",
    "rtl/mev_ring.sv",
    "rtl/mev_cdc.sv",
    "rtl/mev_sw_control.sv",
    "rtl/negombo_mev.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "negombo_mev_tb",
    "files": [
      "tb/negombo_mev_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=readout",
      "+test=mbist",
      "+test=forwarding",
      "+test=bank_ops",
      "+test=switching",
      "+test=gates",
      "+test=bins",
      "+test=registers",
      "+test=resets",
      "+test=workload_mbist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mev_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/negombo_mev_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
