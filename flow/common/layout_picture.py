# ----------------------------------------------------------------------------
# layout_picture.py  Small layout picture of a placed block
# ----------------------------------------------------------------------------
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=520)
parser.add_argument("--wires", action="store_true")
args = parser.parse_args()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "CELLS (235/0)"
options.lefdef_config.produce_obstructions = True
options.lefdef_config.obstructions_suffix = ".OBS"
options.lefdef_config.obstructions_datatype = 3

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-font", "0")

# The picture is drawn from a flat copy, so no instance frame or name shows.
# The die's own outline would cover the cells, so it is cleared first.
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
top.shapes(layout.layer(235, 0)).clear()
top.flatten(True)
view.show_layout(layout, False)
view.max_hier()

# Layers shown
# Cell outlines, the SRAMs by their M4 obstructions, the M7 supply pins and
# the M5 signal pins. A routed block also shows its M2 and M3 wires.
shown = [
    ("CELLS", 235, 0, 0x9ab8d8, 0x9ab8d8, 0),
    ("M4.OBS", 18, 3, 0x505050, 0xa0a0a0, 0),
    ("M7", 24, 0, 0xc08020, 0xe0b060, 0),
    ("M5.PIN", 20, 2, 0xc00000, 0xc00000, 0),
]
if args.wires:
    shown[1:1] = [
        ("M2", 14, 0, 0x70c070, 0x70c070, 1),
        ("M3", 16, 0, 0xb070c0, 0xb070c0, 1),
    ]
view.clear_layers()
for name, layer, datatype, frame, fill, pattern in shown:
    props = lay.LayerProperties()
    props.source = f"{layer}/{datatype}"
    props.name = name
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png_file, args.width, height)
