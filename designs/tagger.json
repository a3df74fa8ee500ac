{
  "top": "djt_tagger",
  "files": [
    "rtl/common/djt_check_arm.sv",
    "rtl/common/djt_sync.sv",
    "rtl/common/djt_clock_gate.sv",
    "rtl/engine/*.sv",
    "rtl/tagger/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "djt_tagger_tb",
    "files": [
      "tb/djt_tagger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=cone_border +case=cone_border",
      "+test=jet_lag +case=short_events",
      "+test=basic +case=all_sectors",
      "+test=backpressure +case=mixed +seed=1",
      "+test=reg_reset +case=mixed +seed=2",
      "+test=core_reset +case=mixed +seed=3",
      "+test=both_resets +case=mixed +seed=4",
      "+test=first_cycle +case=short_events +seed=5",
      "+test=weight_hold +case=weight_race",
      "+test=ties +case=ties +seed=6",
      "+test=marker_first +case=marker_first"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/djt_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "djt_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tagger/func.sdc"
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
