# RELEASE 2.0.1
# The derivative's settings, for the ECO stage of the CSR fix on the routed
# derivative.
source flow/emu_top_compact/derivative.tcl

# The ECO's wires push a few long nets of the start onto detours, and one
# came out over its slew limit (load_slew13594/A, 1.662 ns at ss against
# 1.5 ns, first pass of the fix), so such nets may be repaired.
set eco_release_limits 1

# The sign-off extraction reads the ECO's new wires on existing nets slower
# than the flow, as it does the derivative's (derivative.tcl), and the
# scan_mode branch that gained the CSR's reset synchronizer came out at
# 1.527 ns against 1.5 (first pass of the fix), so the ECO repairs with the
# derivative's margin.
set eco_repair_margin 10
