include = "signoff/emu_cluster.limits.toml"
design = "designs/emu_cluster.json"

[vars]
build = "build"   # another build folder: -D build=FOLDER

[files]
synth = "$build/emu_cluster/synth/emu_cluster.v"
def = "$build/emu_cluster/final/emu_cluster.def"
gds = "$build/emu_cluster/final/emu_cluster.gds"

# The bench is the top's, so the SRAM model of the store is needed to build it.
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

# CLUSTER BENCH
# The cluster at its own ports against a model of one cluster. The bypass run
# breaks hold rule 2 on purpose, to reach the bypass priority that the issue
# unit otherwise never exercises.
[[extra_bench]]
top = "emu_cluster_tb"
files = ["tb/emu_ref_pkg.sv", "tb/emu_cluster_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=bypass +seed=1",
  "+test=bypass +seed=2",
  "+test=fill +seed=3",
  "+test=reset +seed=4",
  "+test=reset_short +seed=5",
  "+test=random +seed=6",
  "+test=random +seed=7",
  "+test=random +seed=8",
]
