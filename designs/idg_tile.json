{
  "top": "idg_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/idg_lane.sv",
    "rtl/idg_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "idg_tile_tb",
    "files": [
      "tb/idg_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +tile_id=5",
      "+test=random +seed=1 +tile_id=0",
      "+test=random +seed=2 +tile_id=7",
      "+test=dense +seed=3 +tile_id=2",
      "+test=upstream +seed=4 +tile_id=6",
      "+test=reset +seed=5 +tile_id=3",
      "+test=reset +seed=6 +tile_id=4 +verilator+rand+reset+2",
      "+test=extremes +seed=7 +tile_id=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/idg_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/idg_tile.func.sdc"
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
