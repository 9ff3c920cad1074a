{
  "top": "lsu_top",
  "files": [
    "rtl/common/lsu_sync.sv",
    "rtl/common/lsu_clock_gate.sv",
    "rtl/common/lsu_iso_clamp.sv",
    "rtl/common/lsu_skid.sv",
    "rtl/tile/lsu_select.sv",
    "rtl/tile/lsu_miss_table.sv",
    "rtl/tile/lsu_alloc.sv",
    "rtl/tile/lsu_window.sv",
    "rtl/tile/lsu_issue.sv",
    "rtl/tile/lsu_return.sv",
    "rtl/tile/lsu_tile_status.sv",
    "rtl/tile/lsu_tile.sv",
    "rtl/top/lsu_round_robin.sv",
    "rtl/top/lsu_bank_arbiter.sv",
    "rtl/top/lsu_return_arbiter.sv",
    "rtl/top/lsu_drain.sv",
    "rtl/top/lsu_crossbar.sv",
    "rtl/top/lsu_isolation.sv",
    "rtl/top/lsu_ring_station.sv",
    "rtl/top/lsu_ring_top_station.sv",
    "rtl/top/lsu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "tile_rst_n", "active": "low", "sync": true},
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "lsu_top_tb",
    "files": ["tb/lsu_ref_model.sv", "tb/lsu_top_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=throughput +seed=1",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=power +seed=1",
      "+test=resets +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=review +seed=1",
      "+test=ring +seed=1",
      "+test=counters +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lsu_ref_model.sv",
  "macros": ["lsu_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/lsu_top.mk", "sdc": ["constraints/lsu_top_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
