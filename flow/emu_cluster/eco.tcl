# ECO
# No change is made on the routed cluster yet. This file is sourced by the
# final stage before fill, so that a later ECO edits the routed database.
