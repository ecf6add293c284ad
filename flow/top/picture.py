# ----------------------------------------------------------------------------
# picture.py  Layout picture of the top level by unit
# ----------------------------------------------------------------------------
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: picture.py DEF PNG LEF...")
def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

# Units by instance name, first match wins
UNITS = [
    ("tiles", r"^u_slice\d$", 0x9a9a9a),
    ("clock", r"^(clkbuf|clkload|delaybuf|trunk_|root_delay_|shift_delay_)", 0x000000),
    ("link", r"^u_link/", 0x2f6fd0),
    ("registers", r"^u_regs/", 0x2e9e4f),
    ("demux", r"^u_demux/", 0xe08a1e),
    ("outputs", r"^u_output\d/", 0xd03030),
    ("other", r".", 0x7a4fb0),
]

# Cell sizes from the LEF macros, since the reader draws no outline for them
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# Placed design
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_inst_names = True
config.produce_pins = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()
dbu = source.dbu

# Picture layout
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("csirx")
layers = {name: picture.layer(index + 1, 0, name) for index, (name, _, _) in enumerate(UNITS)}
die_layer = picture.layer(100, 0, "die")
pin_layer = picture.layer(101, 0, "pins")

canvas.shapes(die_layer).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    name = next(iter(instance.properties().values()), "")
    if instance.cell.name not in sizes:
        continue
    width, height = sizes[instance.cell.name]
    box = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu))).transformed(instance.trans)
    for unit, pattern, _ in UNITS:
        if re.search(pattern, name):
            canvas.shapes(layers[unit]).insert(box)
            break

# Signal pins as short marks on the die edge, supply pins left out
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if info.name.endswith(".PIN") and not info.name.startswith("M9"):
        for shape in top.shapes(layer_index).each():
            canvas.shapes(pin_layer).insert(shape.bbox().enlarged(int(0.3 / dbu), int(0.3 / dbu)))

# Rendering
# Units are drawn solid, the die outline hollow.
styles = [(index + 1, color, 0) for index, (_, _, color) in enumerate(UNITS)]
styles += [(100, 0x000000, 1), (101, 0x000000, 0)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, color, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 380)
