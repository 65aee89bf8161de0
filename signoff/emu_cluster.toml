include = "signoff/emu_cluster.limits.toml"
design = "designs/emu_cluster.json"

[files]
synth = "build/emu_cluster/synth/emu_cluster.v"
def = "build/emu_cluster/final/emu_cluster.def"
gds = "build/emu_cluster/final/emu_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/emu_cluster.sdc"]
vars = { EMU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/emu_cluster.sdc"]
vars = { EMU_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition keeps the top's test-mode pin on its boundary; no logic inside the cluster changes in test mode"
