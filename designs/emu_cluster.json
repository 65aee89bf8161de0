{
  "top": "emu_cluster",
  "files": [
    "rtl/emu_clock_gate.sv",
    "rtl/emu_eval.sv",
    "rtl/emu_netfile.sv",
    "rtl/emu_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.6,
      "target_ns": 9.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "emu_cluster_tb",
    "files": [
      "tb/emu_ref_pkg.sv",
      "tb/emu_cluster_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=bypass +seed=1",
      "+test=bypass +seed=2",
      "+test=fill +seed=3",
      "+test=reset +seed=4",
      "+test=reset_short +seed=5",
      "+test=reset_pulse +seed=9",
      "+test=random +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/emu_ref_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/emu_cluster/setup.tcl",
    "sdc": [
      "constraints/emu_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
