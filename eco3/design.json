{
  "top": "btb",
  "files": [
    "build/eco3/src/rtl/clock_gate.v",
    "build/eco3/src/rtl/synchronizer.v",
    "build/eco3/src/rtl/reset_sync.v",
    "build/eco3/src/rtl/sram_256x128.v",
    "build/eco3/src/rtl/sram_256x64.v",
    "build/eco3/src/rtl/btb_bank.v",
    "build/eco3/src/rtl/btb_lookup.v",
    "build/eco3/src/rtl/btb_bank_select.v",
    "build/eco3/src/rtl/btb_target.v",
    "build/eco3/src/rtl/btb_region_table.v",
    "build/eco3/src/rtl/btb_update_queue.v",
    "build/eco3/src/rtl/btb_update.v",
    "build/eco3/src/rtl/btb_core_regs.v",
    "build/eco3/src/rtl/btb_ring_node.v",
    "build/eco3/src/rtl/btb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "btb_tb",
    "files": [
      "build/eco3/src/model/btb_model.sv",
      "build/eco3/src/tb/btb_tb.sv"
    ],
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
  "model": "build/eco3/src/model/btb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/1ghz/btb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
