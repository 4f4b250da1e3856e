{
  "top": "cnoc_fabric",
  "files": [
    "rtl/cnoc_pkg.sv",
    "rtl/fabric/cnoc_site_pkg.sv",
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
    "rtl/tile/cnoc_vc_fifo.sv",
    "rtl/fabric/cnoc_apb_regs.sv",
    "rtl/fabric/cnoc_counter_ctrl.sv",
    "rtl/fabric/cnoc_fabric.sv",
    "rtl/fabric/cnoc_flit_counters.sv",
    "rtl/fabric/cnoc_link_stage.sv",
    "rtl/fabric/cnoc_local_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
    "top": "cnoc_fabric_tb",
    "files": [
      "model/cnoc_ref_pkg.sv",
      "tb/fabric/cnoc_fabric_tb_pkg.sv",
      "tb/fabric/cnoc_cluster_model.sv",
      "tb/fabric/cnoc_apb_driver.sv",
      "tb/fabric/cnoc_fabric_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=zero_load",
      "+test=r2",
      "+test=apb",
      "+test=meet",
      "+test=resets",
      "+test=cluster_reset",
      "+test=congestion",
      "+test=random +seed=1 +cycles=2500",
      "+test=random +seed=2 +cycles=2500"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cnoc_ref_pkg.sv",
  "macros": [
    "cnoc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fabric.mk",
    "sdc": [
      "constraints/cnoc_fabric_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}