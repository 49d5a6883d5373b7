{
  "top": "spmv_cluster",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_fma.sv",
    "rtl/tile_accumulator.sv",
    "rtl/tile_fifo.sv",
    "rtl/tile_gather.sv",
    "rtl/tile_result.sv",
    "rtl/tile_stream.sv",
    "rtl/spmv_tile.sv",
    "rtl/gather_arbiter.sv",
    "rtl/gather_queue.sv",
    "rtl/gather_response.sv",
    "rtl/gather.sv",
    "rtl/feeder_dealer.sv",
    "rtl/feeder_read.sv",
    "rtl/feeder_slot.sv",
    "rtl/feeder_unpack.sv",
    "rtl/feeder.sv",
    "rtl/collector_inputs.sv",
    "rtl/collector_join.sv",
    "rtl/collector_pairs.sv",
    "rtl/collector_write.sv",
    "rtl/collector_ybanks.sv",
    "rtl/collector.sv",
    "rtl/cfg_regs.sv",
    "rtl/job_control.sv",
    "rtl/spmv_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spmv_cluster_tb",
    "files": [
      "tb/bench_report.sv",
      "tb/noc_memory.sv",
      "tb/axi_lite_master.sv",
      "tb/noc_read_slave.sv",
      "tb/noc_write_slave.sv",
      "tb/spmv_port_monitor.sv",
      "tb/spmv_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=rows",
      "+test=conflicts",
      "+test=special",
      "+test=sizes",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_reset",
      "+test=windows"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "spmv_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/spmv_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nnz_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
