# ----------------------------------------------------------------------------
# unit_picture.py  Routed layout drawn by unit with clock wires
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True)
parser.add_argument("--top")
parser.add_argument("--png", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--clock-pin", default="core_clk")
args = parser.parse_args()

# ============================================================================
# Units
# ============================================================================
# First match wins, so the clock cells are taken out of their units first.
UNITS = [
    ("clock buffers",  r"^(clkbuf|clkload|delaybuf|trunk_|root_delay_|shift_delay_|group_delay_"
                       r"|sram_clock_buffer_|u_\w+_clock_mux/)",               0x101010),
    ("link",           r"^u_link/",                                              0x2f6fd0),
    ("registers",      r"^u_regs/",                                              0x2e9e4f),
    ("demux",          r"^u_demux/",                                             0xe08a1e),
    ("outputs",        r"^u_output\d/",                                          0xc83232),
    ("bit parser",     r"^u_bit_parser/",                                        0x7b68b5),
    ("predictor",      r"^u_predictor/",                                         0x1fa5a5),
    ("chunk buffer",   r"^u_chunk_buffer/",                                      0xd4b21c),
    ("line store",     r"^u_line_store/",                                        0xa6d854),
    ("slice control",  r"^u_slice_control/",                                     0x8c5a2b),
    ("other",          r".",                                                     0xb4b4b4),
]
CLOCK_UNIT = 0
WIRE_COLOR = 0xff00ff
HALO_COLOR = 0x000000
TEXT_COLOR = 0x000000
SKIPPED_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}

# Picture layers and sizes
TILE_LAYER  = 100
SRAM_LAYER  = 101
DIE_LAYER   = 102
WIRE_LAYER  = 103
TEXT_LAYER  = 104
HALO_LAYER  = 105
MARGIN      = 0.02
TEXT_PIXELS = 18
GAP_PIXELS  = 14


def fail(message):
    sys.exit(f"unit_picture: {message}")


# ============================================================================
# Macros
# ============================================================================
sizes = {}
classes = {}
inputs = {}
outputs = {}
for lef_file in args.lef:
    try:
        lef = open(lef_file)
    except OSError as error:
        fail(f"cannot read {lef_file}: {error}")
    with lef:
        macro = pin = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                inputs[macro], outputs[macro] = set(), set()
            elif not macro or not words:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                classes[macro] = set(words[1:]) - {";"}
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None


# ============================================================================
# Nets
# ============================================================================
# The reader keeps no connectivity, so the NETS section is read as text.
def read_nets(def_file):
    try:
        text = open(def_file).read()
    except OSError as error:
        fail(f"cannot read {def_file}: {error}")
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{def_file} has no NETS section")
    connections = {}
    clocks = set()
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name = entry.group(1).replace("\\", "")
        body = entry.group(2)
        head = body.split(" + ", 1)[0]
        connections[name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                             for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if re.search(r"\+ USE CLOCK\b", body):
            clocks.add(name)
    return connections, clocks


# ============================================================================
# Layouts
# ============================================================================
def read_def(def_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.instance_property_name = "inst"
    config.net_property_name = "net"
    config.produce_routing = True
    config.produce_via_geometry = False
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    try:
        layout.read(def_file, options)
    except RuntimeError as error:
        fail(f"cannot read {def_file}: {error}")
    return layout


def instances(layout):
    for instance in layout.top_cell().each_inst():
        master = instance.cell.name
        if master not in sizes:
            continue
        properties = dict(layout.properties(instance.prop_id))
        name = str(properties.get("inst", "")).replace("\\", "")
        yield name, master, instance


def die_area(layout, def_file):
    area = db.Box()
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).name == "OUTLINE":
            for shape in layout.top_cell().shapes(layer_index).each():
                area += shape.bbox()
    if area.empty():
        fail(f"{def_file} has no die area")
    return area


def placed_box(layout, master, instance):
    width, height = sizes[master]
    dbu = layout.dbu
    return db.Box(0, 0, round(width / dbu), round(height / dbu)).transformed(instance.trans)


# ============================================================================
# Picture
# ============================================================================
picture = db.Layout()
picture.dbu = 0.001
unit_layers = [picture.layer(index + 1, 0) for index in range(len(UNITS))]
tile_layer = picture.layer(TILE_LAYER, 0)
sram_layer = picture.layer(SRAM_LAYER, 0)
die_layer = picture.layer(DIE_LAYER, 0)
wire_layer = picture.layer(WIRE_LAYER, 0)
halo_layer = picture.layer(HALO_LAYER, 0)
text_layer = picture.layer(TEXT_LAYER, 0)
counts = {name: 0 for name, _, _ in UNITS}
counts["SRAM"] = 0


def draw_cells(layout, cell, skip_masters=()):
    for name, master, instance in instances(layout):
        if master in skip_masters or classes.get(master, set()) & SKIPPED_CLASSES:
            continue
        box = placed_box(layout, master, instance)
        if "BLOCK" in classes.get(master, set()):
            cell.shapes(sram_layer).insert(box)
            counts["SRAM"] += 1
            continue
        for index, (unit, pattern, _) in enumerate(UNITS):
            if re.search(pattern, name):
                cell.shapes(unit_layers[index]).insert(box)
                counts[unit] += 1
                break


# Routing shapes of the chosen nets, widened so that a wire of 24 nm
# still shows, over a dark halo that keeps a thick wire apart from the
# unit colours.
def draw_wires(layout, nets, cell, pixel, grow_pixels, halo_pixels):
    top = layout.top_cell()
    grow = round(grow_pixels * pixel)
    halo = grow + round(halo_pixels * pixel)
    count = 0
    for layer_index in layout.layer_indexes():
        if not re.fullmatch(r"M\d+", layout.get_info(layer_index).name):
            continue
        for shape in top.shapes(layer_index).each():
            net = dict(layout.properties(shape.prop_id)).get("net")
            if net is None or str(net).replace("\\", "") not in nets:
                continue
            cell.shapes(wire_layer).insert(shape.bbox().enlarged(grow, grow))
            if halo > grow:
                cell.shapes(halo_layer).insert(shape.bbox().enlarged(halo, halo))
            count += 1
    return count


# ============================================================================
# Tile
# ============================================================================
tile_layout = read_def(args.tile)
tile_name = tile_layout.top_cell().name
tile_cell = picture.create_cell(tile_name)
tile_box = die_area(tile_layout, args.tile)
tile_cell.shapes(tile_layer if args.top else die_layer).insert(tile_box)
draw_cells(tile_layout, tile_cell)
if sum(counts.values()) == 0:
    fail(f"{args.tile} has no placed cells")

# ============================================================================
# Top with the tiles merged
# ============================================================================
if args.top:
    top_layout = read_def(args.top)
    canvas = picture.create_cell(top_layout.top_cell().name)
    die_box = die_area(top_layout, args.top)
    canvas.shapes(die_layer).insert(die_box)

    # The tile's DEF and its abstract both have their origin at the die's
    # lower left, so each tile's placement applies to the tile's cells as is.
    tiles = {}
    for name, master, instance in instances(top_layout):
        if master == tile_name:
            if placed_box(top_layout, master, instance) != tile_box.transformed(instance.trans):
                fail(f"{name} is not the size of the tile in {args.tile}")
            canvas.insert(db.CellInstArray(tile_cell.cell_index(), instance.trans))
            tiles[name] = instance
    if not tiles:
        fail(f"{args.top} places no {tile_name}")
    draw_cells(top_layout, canvas, skip_masters={tile_name})

    # Trunk from each tile's clock pin back through single-input buffers.
    # The clock mux's own net is left out, since it also roots the
    # register tree.
    connections, _ = read_nets(args.top)
    masters = {name: master for name, master, _ in instances(top_layout)}
    pin_nets = {}
    for net, pins in connections.items():
        for pin in pins:
            pin_nets[pin] = net
    trunk = set()
    for tile in tiles:
        net = pin_nets.get((tile, args.clock_pin))
        while net and net not in trunk:
            drivers = [inst for inst, pin in connections[net]
                       if pin in outputs.get(masters.get(inst), ())]
            if len(drivers) != 1:
                break
            driven = [pin_nets[(drivers[0], pin)] for pin in inputs[masters[drivers[0]]]
                      if (drivers[0], pin) in pin_nets]
            if len(driven) != 1:
                break
            trunk.add(net)
            net = driven[0]
    wire_file, wire_layout, wire_nets = args.top, top_layout, trunk
    wire_name, wire_grow, wire_halo = f"{args.clock_pin} trunk", 2.5, 1
else:
    canvas = tile_cell
    die_box = tile_box
    _, clocks = read_nets(args.tile)
    wire_file, wire_layout, wire_nets = args.tile, tile_layout, clocks
    wire_name, wire_grow, wire_halo = f"{args.clock_pin} wires", 0.4, 0

pixel = die_box.width() * (1 + 2 * MARGIN) / args.width
if draw_wires(wire_layout, wire_nets, canvas, pixel, wire_grow, wire_halo) == 0:
    fail(f"{wire_file} has no routed {wire_name}")
counts[f"{wire_name} nets"] = len(wire_nets)

# ============================================================================
# Legend
# ============================================================================
# The legend is drawn as polygons below the die, since the view's own
# text font does not scale.
text_height = round(TEXT_PIXELS * pixel)
entry_gap = round(GAP_PIXELS * pixel)
swatch = text_height
generator = db.TextGenerator.default_generator()
magnify = text_height / (generator.dheight() / picture.dbu)
entries = [(name, unit_layers[index]) for index, (name, _, _) in enumerate(UNITS) if counts[name]]
entries += [(wire_name, wire_layer), ("SRAM", sram_layer)]

margin = round(die_box.width() * MARGIN)
x = die_box.left
y = die_box.bottom - margin - text_height
for name, layer in entries:
    label = generator.text(name, picture.dbu, magnify)
    width = swatch + entry_gap // 2 + label.bbox().width()
    if x + width > die_box.right and x > die_box.left:
        x = die_box.left
        y -= text_height + entry_gap
    canvas.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
    canvas.shapes(text_layer).insert(label.moved(x + swatch + entry_gap // 2, y))
    x += width + 2 * entry_gap
legend_bottom = y

# ============================================================================
# Rendering
# ============================================================================
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.active_cellview().cell = canvas
view.clear_layers()

# Each layer is painted over those listed before it. The clock buffers
# go over the wires, so that they mark the stages along the tree.
styles = [(index + 1, color, 0, 1) for index, (_, _, color) in enumerate(UNITS) if index != CLOCK_UNIT]
styles += [(DIE_LAYER, 0x000000, 1, 1), (TILE_LAYER, 0x505050, 1, 2), (SRAM_LAYER, 0x000000, 1, 3),
           (HALO_LAYER, HALO_COLOR, 0, 1), (WIRE_LAYER, WIRE_COLOR, 0, 1),
           (CLOCK_UNIT + 1, UNITS[CLOCK_UNIT][2], 0, 1),
           (TEXT_LAYER, TEXT_COLOR, 0, 1)]
for number, color, dither, line_width in styles:
    node = lay.LayerProperties()
    node.source = f"{number}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

target = db.Box(die_box.left - margin, legend_bottom - margin,
                die_box.right + margin, die_box.top + margin)
height = round(args.width * target.height() / target.width())
view.save_image_with_options(args.png, args.width, height, 1, 1, 0,
                             target.to_dtype(picture.dbu), False)
print(f"unit_picture: {args.png} {args.width} x {height}, "
      + ", ".join(f"{name} {count}" for name, count in counts.items() if count))
