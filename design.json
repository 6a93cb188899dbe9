{
  "top": "idg_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_reset.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_div.sv",
    "rtl/axil_regs.sv",
    "rtl/vis_in.sv",
    "rtl/scr_in.sv",
    "rtl/feeder.sv",
    "rtl/idg_lane.sv",
    "rtl/idg_tile.sv",
    "rtl/post.sv",
    "rtl/drain.sv",
    "rtl/idg_top.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "idg_tb",
    "files": [
      "tb/fakeram7_64x256.sv",
      "tb/axil_master.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/idg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=counts,saturate +seed=1",
      "+test=errors,errors_stream +seed=3",
      "+test=backpressure +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_axil +seed=6",
      "+test=reset_min +seed=7 +verilator+rand+reset+2",
      "+test=nterm +seed=8",
      "+test=registers,axil_phase,address_bits +seed=10",
      "+test=spacing +seed=12",
      "+test=interlock +seed=13",
      "+test=run_edge +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/idg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "idg_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/idg_top.func.sdc",
      "constraints/idg_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subgrid_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
