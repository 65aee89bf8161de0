source flow/emu_top_compact/trial_c.tcl

# Trial c's routes took 604 tracks at the north bank row's cut, against the
# 706 wires that sized the hub there, and the bank rows set the die's width
# by 12 um over the cluster band. Sized by the measured cut, the bank rows
# no longer bind, and the band's cut sets the width alone.
set crossing_wires(banks) 604
