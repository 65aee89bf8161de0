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
    "top": "emu_top_tb",
    "files": [
      "rtl/emu_sync.sv",
      "rtl/emu_reset_sync.sv",
      "rtl/emu_sram.sv",
      "rtl/emu_bank.sv",
      "rtl/emu_issue_match.sv",
      "rtl/emu_issue_delay.sv",
      "rtl/emu_issue.sv",
      "rtl/emu_xbar_read_reg.sv",
      "rtl/emu_xbar.sv",
      "rtl/emu_sru.sv",
      "rtl/emu_csr.sv",
      "rtl/emu_top.sv",
      "tb/emu_ref_pkg.sv",
      "tb/emu_tb_pkg.sv",
      "tb/emu_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=workload",
      "+test=hazard +seed=1",
      "+test=hazard +seed=10",
      "+test=hazard_stall +seed=2",
      "+test=conflict +seed=3",
      "+test=stall +seed=4",
      "+test=window +seed=5",
      "+test=bypass +seed=6",
      "+test=apb +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_short +seed=12"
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
