include = "signoff/emu_top_compact_spare.limits.toml"
name = "emu_top_compact_spare"
design = "$build/spare/eco/src/designs/emu_top.json"
patience = 4

[vars]
build = "build"   # another build folder: -D build=FOLDER

# The spare derivative is built in $build/spare/derivative (make spare),
# with the spare cluster of $build/spare/emu_cluster in all four places.
[files]
synth = "$build/spare/derivative/emu_top/synth/emu_top.v"
def = "$build/spare/derivative/emu_top/final/emu_top.def"
gds = "$build/spare/derivative/emu_top/final/emu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/emu_top.sdc"]
vars = { EMU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/emu_top.sdc"]
vars = { EMU_MODE = "shift" }

# PORT BUDGETS
# The specification's budgets bind in functional mode. Shift mode keeps the
# same delays at its 40 ns period, and the scan ports get a quarter of the
# period of their chain's clock each way.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/spare/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "emu_cluster"
lef = "$build/spare/emu_cluster/views/emu_cluster.lef"
gds = "$build/spare/emu_cluster/final/emu_cluster.gds"
lib = { slow = "$build/spare/emu_cluster/views/emu_cluster_ss_100C_1v60.lib", typical = "$build/spare/emu_cluster/views/emu_cluster_tt_025C_1v80.lib", fast = "$build/spare/emu_cluster/views/emu_cluster_ff_n40C_1v95.lib" }
report = "build/signoff/emu_cluster_spare/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, "emu_cluster/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chain segments stitched after the floorplan, ahead of each cluster's chain inputs"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through u_core_rst and u_apb_rst, and rst_n also through u_core_rst_pclk for the CSR's APB side"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode the synchronizers pass the raw pins, which the tester holds inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.req"]
reason = "APB request level, taken into clk by u_csr.u_sync_req"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack"]
reason = "core acknowledge level, taken into pclk by u_csr.u_sync_ack"

[[crossing]]
scheme = "qualified"
from = ["u_csr.req_index", "u_csr.req_write", "u_csr.req_wdata"]
reason = "held in pclk registers while the request is high; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata"]
reason = "held in clk registers while the acknowledge is high; the APB side reads them only after its synchronized acknowledge, and only while no core reset has fallen since the access began (u_csr.clean), since the core reset clears the acknowledge"

# COVERAGE
[[coverage.exclude]]
module = "emu_sru"
text = ["if (shift_two[s]) begin"]
reason = "shift_two needs an input read and a compare of 0x7FF at the SRU in one cycle, which no input gives. A compare reaches the SRU after every read of its own bundle, because write delays start at the largest read delay less one, and after every read of an earlier bundle, because of the empty cycles. A later bundle that reads 0x7FF is held until three dispatch cycles past the compare's launch delay (hold rule 1), so its read comes at least one cycle after the compare. make sru-proof proves this by induction on the RTL"
