{
  "top": "bargello_fab",
  "files": [
    "rtl/fab_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_2p_128x64.sv",
    "rtl/ram_2p_64x64.sv",
    "rtl/tile_ingress.sv",
    "rtl/tile_striper.sv",
    "rtl/tile_voq.sv",
    "rtl/tile_sender.sv",
    "rtl/tile_receiver.sv",
    "rtl/tile_reassembler.sv",
    "rtl/bargello_tile.sv",
    "rtl/spine_crossbar.sv",
    "rtl/spine_matcher.sv",
    "rtl/spine_count_fifo.sv",
    "rtl/spine_regs.sv",
    "rtl/fab_spine.sv",
    "rtl/bargello_fab.sv"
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
    "sync": false
  },
  "bench": {
    "top": "bargello_tb",
    "files": [
      "tb/bargello_tb_pkg.sv",
      "tb/bargello_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=race",
      "+test=count",
      "+test=trickle",
      "+test=backpressure",
      "+test=pattern",
      "+test=registers",
      "+test=match",
      "+test=aging",
      "+test=reuse"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/refmodel/fabric_model.cpp",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "bargello_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bargello_fab.tcl",
    "sdc": [
      "constraints/bargello_fab/clock_driver.sdc",
      "constraints/bargello_fab/func.sdc"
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
