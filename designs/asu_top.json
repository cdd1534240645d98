{
  "top": "asu_top",
  "files": [
    "rtl/asu_clock_gate.sv",
    "rtl/asu_sync.sv",
    "rtl/asu_sram_256x128.sv",
    "rtl/asu_sram_64x28.sv",
    "rtl/asu_station.sv",
    "rtl/asu_bank_queue.sv",
    "rtl/asu_bank.sv",
    "rtl/asu_warp_table.sv",
    "rtl/asu_hub_merge.sv",
    "rtl/asu_desc_queue.sv",
    "rtl/asu_hub_arbiter.sv",
    "rtl/asu_hub_return.sv",
    "rtl/asu_hub_read.sv",
    "rtl/asu_hub_reset.sv",
    "rtl/asu_hub_setup.sv",
    "rtl/asu_hub_warps.sv",
    "rtl/asu_hub_apb.sv",
    "rtl/asu_hub.sv",
    "rtl/asu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asu_tb",
    "files": [
      "model/asu_ref.sv",
      "tb/asu_apb_master.sv",
      "tb/asu_shader_port.sv",
      "tb/asu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=review",
      "+test=cases +repairs",
      "+test=resets",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ordering",
      "+test=wrap +seed=1",
      "+test=wrap +seed=2",
      "+test=snapshot_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/asu_ref.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128",
    "asu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/asu_top/setup.tcl",
    "sdc": [
      "constraints/asu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_attr2_cycles_x100",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
