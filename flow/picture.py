import re
import pya

# INPUTS
# Given by klayout -rd: design (a DEF), out (the PNG), lefs and macro_lefs
# (space-separated lists), leave_out (a pattern of the cells not drawn: fill,
# taps, decap) and clock_cells (a pattern, searched in the instance's name
# and master, of the cells drawn in the clock colour). With congestion (a
# global router's congestion report), each gcell edge over its capacity is
# drawn over the placement in one of three shades by the tracks it lacks.
skipped = re.compile(leave_out)
clock = re.compile(clock_cells)
congestion = globals().get("congestion")

# MASTERS
masters = {}
for lef in lefs.split() + macro_lefs.split():
    with open(lef) as file:
        name = None
        for line in file:
            macro = re.match(r"\s*MACRO\s+(\S+)", line)
            size = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if macro:
                name = macro.group(1)
            elif size and name:
                masters[name] = (float(size.group(1)), float(size.group(2)), lef in macro_lefs.split())
                name = None

# PLACEMENT
# The boxes are taken from the DEF's components, so that neither the wires
# nor the supply grid cover the placement. A DEF location is the lower left
# corner of the turned box.
with open(design) as file:
    text = file.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(value) / units for value in re.search(
    r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
kinds = ["die", "cell", "clock", "macro"]
if congestion:
    kinds += ["light", "medium", "heavy"]
layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(kinds)}
canvas.shapes(layers["die"]).insert(pya.DBox(*die))

counts = {kind: 0 for kind in kinds}
placed = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)")
for found in placed.finditer(components):
    name, master, x, y, orient = found.groups()
    if master not in masters or skipped.match(master):
        continue
    width, height, is_macro = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / units
    y = float(y) / units
    kind = "macro" if is_macro else "clock" if clock.search(name + " " + master) else "cell"
    canvas.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))
    counts[kind] += 1

# CONGESTION
# A report entry gives the tracks over capacity, "congestion:N", and the
# gcell's box.
if congestion:
    with open(congestion) as file:
        report = file.read()
    entry = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    for found in entry.finditer(report):
        lacking = int(found.group(1))
        kind = "heavy" if lacking >= 6 else "medium" if lacking >= 3 else "light"
        canvas.shapes(layers[kind]).insert(pya.DBox(*[float(value) for value in found.groups()[1:]]))
        counts[kind] += 1

# DRAWING
view = pya.LayoutView()
index = view.show_layout(picture, True)
view.clear_layers()
styles = {
    "die": (0xffffff, 0x404040),
    "cell": (0x6f8fbf, 0x6f8fbf),
    "clock": (0xe07020, 0xe07020),
    "macro": (0xe8e0c8, 0x303030),
    "light": (0xf0c000, 0xf0c000),
    "medium": (0xf07000, 0xf07000),
    "heavy": (0xd00000, 0xd00000),
}
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (kinds.index(kind) + 1, index + 1)
    properties.fill_color, properties.frame_color = styles[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

width = 800
height = int(round(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(out, width, height)
print("picture: %s written, %d x %d px, %d cells, %d clock cells, %d macros"
      % (out, width, height, counts["cell"], counts["clock"], counts["macro"]))
if congestion:
    print("picture: congested gcell edges %d light, %d medium, %d heavy"
          % (counts["light"], counts["medium"], counts["heavy"]))
