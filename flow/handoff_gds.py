import os
import re
import sys

import pya

# INPUTS
# From the environment: the stream, the level's abstract, the level, and the
# macros that the stream must hold (space-separated).
gds = os.environ["HANDOFF_GDS"]
lef = os.environ["HANDOFF_LEF"]
level = os.environ["HANDOFF_LEVEL"]
cells = os.environ["HANDOFF_CELLS"]


def give_up(message):
    print("FAIL " + message)
    sys.exit(1)


try:
    with open(lef) as file:
        width, height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M).groups())
except (OSError, AttributeError) as error:
    give_up("no outline in %s: %s" % (lef, error))

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    give_up("%s does not read: %s" % (gds, error))

# CELLS
failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    give_up("%s has the top cells %s, not %s alone" % (gds, ", ".join(tops) or "none", level))
top = layout.top_cell()
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
if empty:
    failures.append("%d cells without layout, such as %s" % (len(empty), ", ".join(empty[:5])))
missing = [name for name in cells.split() if not layout.has_cell(name)]
if missing:
    failures.append("no cell %s" % ", ".join(missing))

# OUTLINE
# The layout must lie inside the abstract's outline, with 1 nm to spare for
# rounding.
box = top.dbbox()
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    failures.append("the layout (%s) reaches outside the abstract's outline of %.2f x %.2f um" % (box, width, height))

print("GDS %s: top cell %s, %d cells, box %s within %.2f x %.2f um, holds %s"
      % (level, top.name, layout.cells(), box, width, height, ", ".join(cells.split()) or "no macro"))
for failure in failures:
    print("FAIL " + failure)
if failures:
    print("FAIL GDS of %s: %d checks failed" % (level, len(failures)))
    sys.exit(1)
print("PASS GDS of %s" % level)
