import argparse
import os
import re
import struct
import zlib

from klayout import db, lay

# The layer colours of OpenROAD's viewer, so that these pictures read like
# the ones the flow draws at each stage.
COLOURS = {
    "M1": 0x0000FB,
    "M2": 0xFB0000,
    "M3": 0x08DD00,
    "M4": 0xBEF451,
    "M5": 0xDE2160,
    "M6": 0x21D7FD,
    "M7": 0xEF6597,
}
OUTLINE_COLOUR = 0x505052
SPARE_COLOUR = 0xFFFF00
HIGHLIGHT_COLOUR = 0xFFFFFF
NET_PROPERTY = "NET"
ROUTING_DATATYPE = 0
OTHER_DATATYPE = 10

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True)
parser.add_argument("--macro-def")
parser.add_argument("--macro-lefs")
parser.add_argument("--spares", action="store_true", help="outline the spare groups of --def")
parser.add_argument("--highlight", help="a file whose first column names nets to draw over the rest")
parser.add_argument("--margin", type=float, default=8.0, help="um around the highlighted nets")
parser.add_argument("--window", type=float, nargs=4, help="x1 y1 x2 y2 in um, in place of the nets' own window")
parser.add_argument("--width", type=int, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


# Supply routing, vias, obstructions and the cells' own pins go to a datatype
# that is never drawn, so that signal wires are not hidden under the grid.
# DEF pins are left out as well, since the supply pins cover whole straps.
# Every macro is taken from its LEF (mode 1): the kit's LEF names a FOREIGN
# cell for each, which no layout here holds, and the reader would leave it
# empty without even an outline.
def read_def(path, lefs):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.expandvars(lef) for lef in lefs.split()]
    config.macro_resolution_mode = 1
    config.routing_datatype = ROUTING_DATATYPE
    for kind in ("special_routing", "via_geometry", "obstructions", "lef_pins"):
        setattr(config, f"{kind}_suffix", f".{kind}")
        setattr(config, f"{kind}_datatype", OTHER_DATATYPE)
    config.produce_pins = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_cell_outlines = True
    config.net_property_name = NET_PROPERTY
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


# LAYOUT
# The top's DEF holds the slices as abstracts, so the slice cell is filled
# from the slice's own routed DEF instead.
layout = read_def(args.def_file, args.lefs)
if args.macro_def:
    macro = read_def(args.macro_def, args.macro_lefs or args.lefs)
    source = macro.top_cell()
    target = layout.cell(source.name)
    if target is None:
        raise SystemExit(f"layout picture: {args.def_file} has no cell {source.name}")
    target.clear()
    target.copy_tree(source)

# SPARE GROUPS
# Each group's outline, 0.5 um wider all round so that it shows at the
# picture's scale, on a layer of its own.
spare_layer = None
if args.spares:
    with open(args.def_file) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    groups = {}
    pattern = r"^\s+- spare_(\S+?)_[a-z0-9]+_\d+ (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)"
    for group, master, x, y in re.findall(pattern, text, re.M):
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"layout picture: no cell {master} for the spares")
        width = cell.dbbox().width()
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + 0.27)
        groups[group] = groups[group] + box if group in groups else box
    if not groups:
        raise SystemExit(f"layout picture: {args.def_file} holds no spare cell")
    spare_layer = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
    for box in groups.values():
        layout.top_cell().shapes(spare_layer).insert(box.enlarged(0.5, 0.5))
    print(f"layout picture: {len(groups)} spare groups outlined")

# HIGHLIGHTED NETS
# The wires of the named nets are copied to a layer of their own, drawn last in white, and the
# picture shows only the window around them, with every other layer dimmed.
highlight_layer = None
window = None
if args.highlight:
    with open(args.highlight) as stream:
        names = {line.split()[0] for line in stream if line.strip() and not line.startswith("net\t")}
    highlight_layer = layout.layer(db.LayerInfo(1001, 0, "HIGHLIGHT"))
    top = layout.top_cell()
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != ROUTING_DATATYPE or info.name.split(".")[0] not in COLOURS:
            continue
        for shape in top.shapes(index).each():
            net = shape.property(NET_PROPERTY)
            if net in names:
                top.shapes(highlight_layer).insert(shape.dbbox())
                found.add(net)
                window = shape.dbbox() if window is None else window + shape.dbbox()
    if window is None:
        raise SystemExit(f"layout picture: no wire of the nets in {args.highlight}")
    window = window.enlarged(args.margin, args.margin)
if args.window:
    window = db.DBox(*args.window)
    print(f"layout picture: {len(found)} of {len(names)} nets highlighted")


def dimmed(colour):
    if highlight_layer is None:
        return colour
    return sum(((colour >> shift) & 0xFF) * 2 // 5 << shift for shift in (0, 8, 16))


# LAYERS
# The last layer of the list is drawn over the others, so M7 comes last and
# the outlines of cells, macros and slices first.
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
drawn = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name.split(".")[0]
    if name == "OUTLINE" or (name in COLOURS and info.datatype == ROUTING_DATATYPE):
        drawn.setdefault(name, []).append(info)
missing = [name for name in ("M2", "M3", "M4", "M5", "M6") if name not in drawn]
if missing or "OUTLINE" not in drawn:
    raise SystemExit(f"layout picture: {args.def_file} has no shapes on {' '.join(missing) or 'OUTLINE'}")

for name in ["OUTLINE"] + sorted(name for name in drawn if name != "OUTLINE"):
    for info in drawn[name]:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{info.layer}/{info.datatype}@1"
        if name == "OUTLINE":
            node.frame_color = OUTLINE_COLOUR
            node.fill_color = OUTLINE_COLOUR
            node.dither_pattern = 1
        else:
            node.frame_color = dimmed(COLOURS[name])
            node.fill_color = dimmed(COLOURS[name])
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
if spare_layer is not None:
    node = lay.LayerPropertiesNode()
    node.name = "SPARE"
    node.source = "1000/0@1"
    node.frame_color = SPARE_COLOUR
    node.fill_color = SPARE_COLOUR
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)

if highlight_layer is not None:
    node = lay.LayerPropertiesNode()
    node.name = "HIGHLIGHT"
    node.source = "1001/0@1"
    node.frame_color = HIGHLIGHT_COLOUR
    node.fill_color = HIGHLIGHT_COLOUR
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# IMAGE
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
box = window or layout.top_cell().dbbox()
height = round(args.width * box.height() / box.width())
view.save_image_with_options(args.output, args.width, height, 0, 0, 0, box, False)

# The picture says what drew it, in a text chunk after the PNG header.
with open(args.output, "rb") as picture:
    data = picture.read()
sources = args.def_file + (f" and {args.macro_def}" if args.macro_def else "")
text = b"Comment\0" + f"Generated by flow/scripts/layout_picture.py (make pictures) from {sources}".encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
with open(args.output, "wb") as picture:
    picture.write(data[:header_end] + chunk + data[header_end:])
print(f"layout picture: {args.output} ({args.width} x {height} pixels, {os.path.getsize(args.output):,} bytes)")
