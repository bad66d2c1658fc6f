{
  "top": "discovery_scl",
  "files": [
    "rtl/scl_clock_gate.sv",
    "rtl/scl_sync.sv",
    "rtl/scl_reset_sync.sv",
    "rtl/scl_sram.sv",
    "rtl/scl_dma_stage.sv",
    "rtl/scl_config_rx.sv",
    "rtl/scl_status_tx.sv",
    "rtl/scl_regs.sv",
    "rtl/scl_window.sv",
    "rtl/scl_diag.sv",
    "rtl/scl_axial.sv",
    "rtl/scl_quad.sv",
    "rtl/discovery_scl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pix", "period_ns": 0.9259, "target_ns": 0.9259},
    {"port": "clk_mem", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ahb", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_pix_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "discovery_scl_tb",
    "files": ["tb/discovery_scl_tb.sv", "tb/fakeram_256x128.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=images",
      "+test=stalls +seed=1",
      "+test=lines",
      "+test=reset_pix",
      "+test=reset_ahb",
      "+test=reset_min +seed=3",
      "+test=ahb",
      "+test=config",
      "+test=periods"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scl_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/discovery_scl_func.sdc"]
  },
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
