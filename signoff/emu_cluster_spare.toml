include = "signoff/emu_cluster_spare.limits.toml"
design = "$build/spare/eco/src/designs/emu_cluster.json"

[vars]
build = "build"   # another build folder: -D build=FOLDER

# The spare cluster is built in $build/spare (make spare-cluster), from the
# 1.1 sources with the spare patch.

[files]
synth = "$build/spare/emu_cluster/synth/emu_cluster.v"
def = "$build/spare/emu_cluster/final/emu_cluster.def"
gds = "$build/spare/emu_cluster/final/emu_cluster.gds"

# The top's bench below needs the SRAM model of the store.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/emu_cluster.sdc"]
vars = { EMU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/emu_cluster.sdc"]
vars = { EMU_MODE = "shift" }

# PORT BUDGETS
# The cluster's share of each cycle at the hub, from the specification's
# cluster port budgets. The first entry that matches a port binds.
[[timing.port]]
name = "gr_data*"
input_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition keeps the top's test-mode pin on its boundary; no logic inside the cluster changes in test mode"

# TOP BENCH
# The top's bench, with the cluster as dut.u_cluster0. It adds to coverage and
# mutants outside a release.
[[extra_bench]]
top = "emu_top_tb"
files = [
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
  "tb/emu_top_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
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
  "+test=reset_short +seed=12",
]

# POWER
# The steady part of the cluster bench's workload run, without the start-up
# reset and the fill of the file.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
