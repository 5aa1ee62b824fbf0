{
  "top": "btb",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/btb_bank.v",
    "rtl/btb_lookup.v",
    "rtl/btb_bank_select.v",
    "rtl/btb_target.v",
    "rtl/btb_region_table.v",
    "rtl/btb_update_queue.v",
    "rtl/btb_update.v",
    "rtl/btb_core_regs.v",
    "rtl/btb_ring_node.v",
    "rtl/btb.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "btb_tb",
    "files": ["model/btb_model.sv", "tb/btb_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=capacity",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +cycles=6000",
      "+test=hammer",
      "+test=reclaim",
      "+test=clear",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_transfer",
      "+test=ring",
      "+test=saturate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/btb_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/btb_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
