# ----------------------------------------------------------------------------
# handoff_gds.py  Hand-off GDS against its LEF abstract
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
args = parser.parse_args()

TOLERANCE_UM = 0.001


def result(passed, text):
    print(("PASS" if passed else "FAIL") + f"  gds {args.cell}: {text}")


# ============================================================================
# LEF macro
# ============================================================================
# Only the named macro is read, and its OBS section is skipped.
def read_macro(path, name):
    macro = {"origin": (0.0, 0.0), "size": None, "pins": {}}
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                break
            if words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "OBS":
                pin = "OBS"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and pin not in (None, "OBS"):
                layer = words[1]
            elif words[0] == "RECT" and pin not in (None, "OBS"):
                start = 3 if words[1] == "MASK" else 1
                macro["pins"][pin].append((layer, [float(word) for word in words[start:start + 4]]))
    return macro


macro = read_macro(args.lef, args.cell)
if macro["size"] is None:
    result(False, f"no macro {args.cell} with a SIZE in {args.lef}")
    sys.exit(1)

# ============================================================================
# Layer map
# ============================================================================
# The flow streams the DEF through the kit's LEF/DEF map, so pin shapes and
# labels have datatypes of their own on each metal layer.
with open(args.tech) as tech:
    lefdef = tech.read().split("<lefdef>", 1)[1]
entries = re.findall(r"'(\w+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", lefdef.split("</layer-map>", 1)[0])
layer_map = {(name, kind.lstrip(".") or "DRAWING"): (int(number), int(datatype))
             for name, kind, number, datatype in entries}

# ============================================================================
# Outline
# ============================================================================
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.cell)
if top is None:
    result(False, f"no cell {args.cell} in {args.gds}")
    sys.exit(1)

# LEF geometry counts from the macro's origin, so the box starts at -ORIGIN.
box = top.dbbox()
left, bottom = -macro["origin"][0], -macro["origin"][1]
width, height = macro["size"]
expected = (left, bottom, left + width, bottom + height)
found = (box.left, box.bottom, box.right, box.top)
offset = max(abs(a - b) for a, b in zip(expected, found))
result(offset <= TOLERANCE_UM,
       "bounding box (%.4f %.4f) to (%.4f %.4f) um, LEF SIZE %.4f BY %.4f at ORIGIN %.4f %.4f, "
       "largest offset %.4f um" % (*found, width, height, *macro["origin"], offset))

# ============================================================================
# Pins
# ============================================================================
# A pin is found when a pin shape on its layer in the top cell covers one of
# its LEF rectangles, or a label of its name lies on one of them. Drawn wires
# do not count, since the routing of the top cell crosses most places.
def pin_region(metal):
    key = (metal, "PIN")
    if key not in layer_map:
        return db.Region()
    index = layout.find_layer(*layer_map[key])
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


def labels_of(metal):
    texts = []
    for kind in ("LABEL", "PIN"):
        key = (metal, kind)
        index = layout.find_layer(*layer_map[key]) if key in layer_map else None
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            texts.append((shape.text_string, shape.text_dpos))
    return texts


dbu = layout.dbu
metal_shapes = {}
metal_labels = {}
missing = []
by_shape = 0
by_label = 0
for pin, rectangles in sorted(macro["pins"].items()):
    covered = False
    labelled = False
    for metal, (x1, y1, x2, y2) in rectangles:
        if metal not in metal_shapes:
            metal_shapes[metal] = pin_region(metal)
            metal_labels[metal] = labels_of(metal)
        rectangle = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
        if (db.Region(rectangle) - metal_shapes[metal]).is_empty():
            covered = True
        for text, point in metal_labels[metal]:
            if text == pin and x1 <= point.x <= x2 and y1 <= point.y <= y2:
                labelled = True
    by_shape += covered
    by_label += labelled
    if not (covered or labelled):
        missing.append(pin)

count = len(macro["pins"])
text = f"{count - len(missing)} of {count} LEF pins on their layers ({by_shape} by shape, {by_label} by label)"
if missing:
    text += ", missing " + " ".join(missing[:10]) + (" ..." if len(missing) > 10 else "")
result(count > 0 and not missing, text)
