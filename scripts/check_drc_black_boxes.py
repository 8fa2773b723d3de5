#!/usr/bin/env python3
import os
import re
import sys

# Markers are printed to 0.5 nm. A tenth of that absorbs the float error where a marker meets an edge.
TOLERANCE = 0.0001


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"read: {error}")


def units(text, path):
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        fail(f"read: no UNITS DISTANCE MICRONS in {path}")
    return int(found.group(1))


def placements(text, masters):
    body = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    return [(name, master, int(x), int(y), orientation)
            for name, master, x, y, orientation in pattern.findall(body) if master in masters]


def place(rect, size, origin, orientation, where):
    """A rectangle of a cell of the given size, moved to a DEF placement at origin."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation == "N":
        corners = (x0, y0, x1, y1)
    elif orientation == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orientation == "FS":
        corners = (x0, height - y1, x1, height - y0)
    else:
        fail(f"orientation: {where} is placed {orientation}; only N, S, FN and FS are handled")
    left, bottom = origin
    return (left + corners[0], bottom + corners[1], left + corners[2], bottom + corners[3])


def encloses(outer, inner):
    return (outer[0] - TOLERANCE <= inner[0] and inner[2] <= outer[2] + TOLERANCE
            and outer[1] - TOLERANCE <= inner[1] and inner[3] <= outer[3] + TOLERANCE)


# SETTINGS
env = os.environ
for key in ("CHECK_VIOLATIONS", "CHECK_TOP_DEF", "CHECK_BLOCK_DEF", "CHECK_BLOCK", "CHECK_BOX_MASTERS",
            "CHECK_BOX_LEFS", "CHECK_RULES"):
    if not env.get(key):
        fail(f"setting: {key} is not set")
rules = env["CHECK_RULES"].split()
masters = env["CHECK_BOX_MASTERS"].split()

# SRAM SIZES AND PIN SHAPES
sizes = {}
pins = {}
for lef in env["CHECK_BOX_LEFS"].split():
    for chunk in re.split(r"^\s*MACRO\s+", read(lef), flags=re.M)[1:]:
        name = chunk.split()[0]
        if name not in masters:
            continue
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", chunk, re.M)
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", chunk, re.M)
        if not size:
            fail(f"read: no SIZE for {name} in {lef}")
        if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
            fail(f"read: {name} in {lef} has ORIGIN {origin.group(1)} {origin.group(2)}; only 0 0 is handled")
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        shapes = []
        for pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", chunk, re.M | re.S):
            layer = None
            for statement in pin[1].split(";"):
                words = statement.split()
                while words[:1] in (["PORT"], ["END"]):
                    words = words[1:]
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
                    if layer is None or len(numbers) != 4:
                        fail(f"read: pin {pin[0]} of {name} in {lef} has a RECT it cannot read: {statement.strip()}")
                    try:
                        x0, y0, x1, y1 = (float(value) for value in numbers)
                    except ValueError:
                        fail(f"read: pin {pin[0]} of {name} in {lef} has a RECT it cannot read: {statement.strip()}")
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif words[:1] in (["POLYGON"], ["VIA"], ["PATH"]):
                    fail(f"read: pin {pin[0]} of {name} in {lef} has a {words[0]}; only RECT is handled")
        if not shapes:
            fail(f"read: no pin shape for {name} in {lef}")
        pins[name] = shapes
missing = [name for name in masters if name not in sizes]
if missing:
    fail(f"read: no MACRO {' '.join(missing)} in CHECK_BOX_LEFS")

# RULE LAYERS
# A rule is named after its layer (M4.W.3 is a rule of M4).
layers = {rule: rule.split(".")[0] for rule in rules}
pin_layers = {layer for shapes in pins.values() for layer, rect in shapes}
for rule, layer in layers.items():
    if layer not in pin_layers:
        fail(f"read: rule {rule} is of layer {layer}, and no SRAM has a pin shape on it")

# SRAMS IN THE SLICE
block_text = read(env["CHECK_BLOCK_DEF"])
block_units = units(block_text, env["CHECK_BLOCK_DEF"])
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", block_text)
if not die:
    fail(f"read: no rectangular DIEAREA in {env['CHECK_BLOCK_DEF']}")
die = [int(value) / block_units for value in die.groups()]
boxes_in_block = []
for name, master, x, y, orientation in placements(block_text, set(masters)):
    origin = (x / block_units, y / block_units)
    footprint = place((0.0, 0.0) + sizes[master], sizes[master], origin, orientation, name)
    shapes = [(layer, place(rect, sizes[master], origin, orientation, name)) for layer, rect in pins[master]]
    boxes_in_block.append((name, footprint, shapes))
if not boxes_in_block:
    fail(f"read: no SRAM of {' '.join(masters)} in {env['CHECK_BLOCK_DEF']}")

# SLICES IN THE TOP
top_text = read(env["CHECK_TOP_DEF"])
top_units = units(top_text, env["CHECK_TOP_DEF"])
blocks = placements(top_text, {env["CHECK_BLOCK"]})
if not blocks:
    fail(f"read: no instance of {env['CHECK_BLOCK']} in {env['CHECK_TOP_DEF']}")
block_size = (die[2] - die[0], die[3] - die[1])
boxes = []
for block, master, x, y, orientation in blocks:
    origin = (x / top_units, y / top_units)
    for name, footprint, shapes in boxes_in_block:
        moved = [(layer, place((rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1]),
                               block_size, origin, orientation, block))
                 for layer, rect in shapes]
        local = (footprint[0] - die[0], footprint[1] - die[1], footprint[2] - die[0], footprint[3] - die[1])
        boxes.append((f"{block}/{name}", place(local, block_size, origin, orientation, block), moved))

# MARKERS
# A marker is an edge or a box. It is the SRAM's own when it lies inside one of the SRAM's pin shapes
# on its rule's layer, boundary included. The slice's run draws each SRAM as its pin shapes, and a via
# landing there shares a supply pin's top and bottom edges and merges with it. The M4.W.3 edge that
# stands alone at the top therefore ends on the pin's boundary, and the slice's run reports none.
judged = on_pin = 0
off_pin = []
outside = []
for number, line in enumerate(read(env["CHECK_VIOLATIONS"]).splitlines(), 1):
    fields = line.split()
    if not fields or fields[0] not in rules:
        continue
    try:
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
    except ValueError:
        fail(f"read: line {number} of {env['CHECK_VIOLATIONS']} is not RULE X0 Y0 X1 Y1: {line!r}")
    marker = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    judged += 1
    holders = [(name, shapes) for name, footprint, shapes in boxes if encloses(footprint, marker)]
    if not holders:
        outside.append(line.strip())
    elif any(layer == layers[fields[0]] and encloses(rect, marker)
             for name, shapes in holders for layer, rect in shapes):
        on_pin += 1
    else:
        off_pin.append(f"{line.strip()} (in {holders[0][0]})")

print(f"drc black boxes: {len(blocks)} instances of {env['CHECK_BLOCK']}, {len(boxes)} SRAMs, "
      f"{judged} markers of {' '.join(rules)}: {on_pin} inside a pin shape of their layer, "
      f"{len(off_pin)} inside a footprint only, {len(outside)} outside every SRAM")
if off_pin:
    print(f"FAIL off pin: {len(off_pin)} of {judged} markers lie inside an SRAM's footprint but off every pin "
          f"shape of their layer: {'; '.join(off_pin[:5])}")
if outside:
    print(f"FAIL outside: {len(outside)} of {judged} markers lie outside every SRAM: {'; '.join(outside[:5])}")
if off_pin or outside:
    sys.exit(1)
print(f"PASS on pin: {on_pin} of {judged} markers lie inside a pin shape of an SRAM in a slice")
