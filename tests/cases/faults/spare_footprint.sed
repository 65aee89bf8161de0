# Moves every pin shape on the east edge 0.4 um into the block, as a cluster
# laid out with a wider die would have them.
/^  PIN /,/^  END /s/RECT  881\.34 /RECT  880.94 /
