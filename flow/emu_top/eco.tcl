# ECO
# No change is made on the routed top yet. The final stage sources this file
# before fill, so that a later change edits the routed database.
