{
  "top": "cnoc_tile",
  "files": [
    "rtl/cnoc_pkg.sv",
    "rtl/common/cnoc_clock_gate.sv",
    "rtl/common/cnoc_reset_sync.sv",
    "rtl/common/cnoc_sync.sv",
    "rtl/tile/cnoc_crossbar.sv",
    "rtl/tile/cnoc_input_port.sv",
    "rtl/tile/cnoc_output_port.sv",
    "rtl/tile/cnoc_route_compute.sv",
    "rtl/tile/cnoc_route_table.sv",
    "rtl/tile/cnoc_rr_arbiter.sv",
    "rtl/tile/cnoc_sideband.sv",
    "rtl/tile/cnoc_switch_alloc.sv",
    "rtl/tile/cnoc_tile.sv",
    "rtl/tile/cnoc_vc_alloc.sv",
    "rtl/tile/cnoc_vc_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cnoc_tile_tb",
    "files": [
      "model/cnoc_ref_pkg.sv",
      "tb/tile/cnoc_tile_tb_pkg.sv",
      "tb/tile/cnoc_tile_bench_pkg.sv",
      "tb/tile/cnoc_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=sideband",
      "+test=directed",
      "+test=race",
      "+test=reset",
      "+test=random +seed=1 +loop=6",
      "+test=random +seed=2 +loop=8",
      "+test=random +seed=3 +loop=10",
      "+test=random +seed=4 +loop=0",
      "+test=stream"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cnoc_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/cnoc_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_router_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}