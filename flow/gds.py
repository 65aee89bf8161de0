import pya

# INPUTS
# Given by klayout -rd: design, out, lefs, cell_gds (space-separated lists),
# and map, the kit's LEF/DEF layer map.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map
lefdef.lef_files = lefs.split()
lefdef.macro_layout_files = cell_gds.split()
lefdef.read_lef_with_def = False

# Every cell and macro is taken from the layout files, not from its LEF,
# because the SRAM's LEF names no FOREIGN cell and would be drawn from its
# pins and obstructions alone.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# PIN SHAPES
# The router of the next level joins pins on the drawing datatype only, so
# every pin shape on a metal layer is copied from datatype 16 to 20.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16 or info.layer < 67 or info.layer > 72:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 20)
    top.shapes(target).insert(top.shapes(source))
    copied += top.shapes(source).size()

# EMPTY CELLS
# A cell that no layout file holds comes out empty, with a warning only, so
# the stream stops on it.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
if empty:
    raise RuntimeError("gds: %d cells without layout, such as %s" % (len(empty), ", ".join(empty[:5])))

# The stream carries no dates, so that the same database always gives the
# same file, which sign-off's levels check compares by content.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds: %s written, %d pin shapes copied to drawing" % (out, copied))
