{
  "top": "mtr_tile",
  "files": [
    "rtl/mtr_pkg.sv",
    "rtl/mtr_fifo.sv",
    "rtl/mtr_sync2.sv",
    "rtl/mtr_clock_gate.sv",
    "rtl/mtr_chain_node.sv",
    "rtl/mtr_ring_node.sv",
    "rtl/mtr_loader.sv",
    "rtl/mtr_vertex_store.sv",
    "rtl/mtr_decoder.sv",
    "rtl/mtr_reciprocal.sv",
    "rtl/mtr_setup.sv",
    "rtl/mtr_quad_walker.sv",
    "rtl/mtr_quad_eval.sv",
    "rtl/mtr_raster.sv",
    "rtl/mtr_resolver.sv",
    "rtl/mtr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mtr_tb",
    "files": [
      "rtl/mtr_sram_cluster.sv",
      "rtl/mtr_sram_bank.sv",
      "rtl/mtr_reset_ctrl.sv",
      "rtl/mtr_async_fifo.sv",
      "rtl/mtr_ring_port.sv",
      "rtl/mtr_ring_bridge.sv",
      "rtl/mtr_ring_master.sv",
      "rtl/mtr_skid.sv",
      "rtl/mtr_ingest.sv",
      "rtl/mtr_cluster_buffer.sv",
      "rtl/mtr_chain_master.sv",
      "rtl/mtr_east_turn.sv",
      "rtl/mtr_bank_band.sv",
      "rtl/mtr_readout.sv",
      "rtl/mtr_top.sv",
      "tb/mtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=hazards",
      "+test=geometry",
      "+test=malformed",
      "+test=frames",
      "+test=small_clusters",
      "+test=config",
      "+test=short_frames",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/mtr_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cluster_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
