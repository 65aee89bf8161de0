source flow/emu_top_compact/setup.tcl
