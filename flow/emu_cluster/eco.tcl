# ECO
# No change is made on the routed cluster yet. This file is sourced by the
# final stage before fill, so that a later ECO edits the routed database.
# A level built on the cluster may repair its clock slew here.
if {[llength [info procs repair_clock_slew]] > 0} {
  repair_clock_slew
}
