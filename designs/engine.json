{
  "top": "djt_engine",
  "files": [
    "rtl/common/djt_check_arm.sv",
    "rtl/common/djt_sync.sv",
    "rtl/common/djt_clock_gate.sv",
    "rtl/engine/*.sv"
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
    "sync": true
  },
  "bench": {
    "top": "djt_engine_tb",
    "files": [
      "tb/djt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=basic +case=mixed +seed=1",
      "+test=stalls +case=mixed +seed=2",
      "+test=basic +case=short_events",
      "+test=weights +case=weights",
      "+test=ties +case=ties",
      "+test=reset +case=mixed +seed=3",
      "+test=slots +case=mixed +seed=4",
      "+test=access_load +case=workload",
      "+test=late_tracks +case=mixed +seed=5",
      "+test=stale_tracks +case=mixed +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/djt_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_jet_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
