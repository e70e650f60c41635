{
  "top": "seille_eq",
  "files": [
    "rtl/seille_eq_pkg.sv",
    "rtl/seille_eq_clock_gate.sv",
    "rtl/seille_eq_sync.sv",
    "rtl/seille_eq_reset_sync.sv",
    "rtl/seille_eq_sram.sv",
    "rtl/seille_eq_complex_multiplier.sv",
    "rtl/seille_eq_two_term_rounding.sv",
    "rtl/seille_eq_capture.sv",
    "rtl/seille_eq_delay_line.sv",
    "rtl/seille_eq_product_generator.sv",
    "rtl/seille_eq_linear_unit.sv",
    "rtl/seille_eq_nonlinear_unit.sv",
    "rtl/seille_eq_merge_tree.sv",
    "rtl/seille_eq_slicer.sv",
    "rtl/seille_eq_datapath.sv",
    "rtl/seille_eq_kernel_rmw.sv",
    "rtl/seille_eq_kernel_store.sv",
    "rtl/seille_eq_history.sv",
    "rtl/seille_eq_update.sv",
    "rtl/seille_eq_storage.sv",
    "rtl/seille_eq_bridge_reset.sv",
    "rtl/seille_eq_bridge_fabric.sv",
    "rtl/seille_eq_bridge_core.sv",
    "rtl/seille_eq_ahb_slave.sv",
    "rtl/seille_eq_control.sv",
    "rtl/seille_eq_host.sv",
    "rtl/seille_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "seille_eq_tb",
    "files": [
      "tb/seille_eq_tb_pkg.sv",
      "tb/seille_eq_ahb_master.sv",
      "tb/seille_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=readback",
      "+test=adaptation",
      "+test=profile_switch",
      "+test=resets",
      "+test=host_writes",
      "+test=drops",
      "+test=gaps",
      "+test=registers+rounding",
      "+test=gaps+drops +seed=2",
      "+test=drops +seed=3",
      "+test=kernel_map"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/seille_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/seille_eq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Jiang et al., Real-Time Deployment of Simplified Volterra Nonlinear Equalizer in High-Speed PON"
    ]
  }
}
