#!/usr/bin/env python3
"""Markers of the sign-off deck at the top that lie inside black boxes nested in a hardened block.

At the slice's own run the deck takes the SRAMs, which have no layout, as their LEF pins, and judges
nothing inside them. At the top it reads each slice's GDS and has no such view of the SRAMs within it,
so the supply vias that land on an SRAM's M4 pins stand alone there and break M4.W.3. This check reads
the deck's marker list from the top's run and passes only if every marker of the named rules lies
inside the footprint of a black box placed in a hardened block. It fails on a missing or unreadable
file, on an orientation it does not handle, on a marker line it cannot parse, and on any marker of
those rules outside every such footprint.

Environment: CHECK_VIOLATIONS (the deck's violations.txt), CHECK_TOP_DEF, CHECK_BLOCK_DEF,
CHECK_BLOCK (the hardened block's master), CHECK_BOX_MASTERS (the black boxes' masters), CHECK_BOX_LEFS
(LEF files that hold them, for their sizes), CHECK_RULES (space-separated rule names).
"""
import os
import re
import sys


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
    """(name, master, x, y, orientation) of the placed components of the given masters."""
    body = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    return [(name, master, int(x), int(y), orient)
            for name, master, x, y, orient in pattern.findall(body) if master in masters]


env = os.environ
for key in ("CHECK_VIOLATIONS", "CHECK_TOP_DEF", "CHECK_BLOCK_DEF", "CHECK_BLOCK", "CHECK_BOX_MASTERS",
            "CHECK_BOX_LEFS", "CHECK_RULES"):
    if not env.get(key):
        fail(f"setting: {key} is not set")
rules = env["CHECK_RULES"].split()

masters = env["CHECK_BOX_MASTERS"].split()
sizes = {}
for lef in env["CHECK_BOX_LEFS"].split():
    for chunk in re.split(r"^\s*MACRO\s+", read(lef), flags=re.M)[1:]:
        name = chunk.split()[0]
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", chunk, re.M)
        if name in masters and size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
missing = [name for name in masters if name not in sizes]
if missing:
    fail(f"read: no SIZE for {' '.join(missing)} in CHECK_BOX_LEFS")

block_text = read(env["CHECK_BLOCK_DEF"])
block_units = units(block_text, env["CHECK_BLOCK_DEF"])
boxes_in_block = []
for name, master, x, y, orient in placements(block_text, set(sizes)):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes_in_block.append((x / block_units, y / block_units, x / block_units + width, y / block_units + height))
if not boxes_in_block:
    fail(f"read: no black box of {sorted(sizes)} in {env['CHECK_BLOCK_DEF']}")

top_text = read(env["CHECK_TOP_DEF"])
top_units = units(top_text, env["CHECK_TOP_DEF"])
boxes = []
blocks = placements(top_text, {env["CHECK_BLOCK"]})
if not blocks:
    fail(f"read: no instance of {env['CHECK_BLOCK']} in {env['CHECK_TOP_DEF']}")
for name, master, x, y, orient in blocks:
    if orient != "N":
        fail(f"orientation: {name} is placed {orient}; only N is handled")
    for x0, y0, x1, y1 in boxes_in_block:
        boxes.append((x / top_units + x0, y / top_units + y0, x / top_units + x1, y / top_units + y1))

tolerance = 0.001
judged = inside = 0
outside = []
for number, line in enumerate(read(env["CHECK_VIOLATIONS"]).splitlines(), 1):
    fields = line.split()
    if not fields or fields[0] not in rules:
        continue
    try:
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
    except ValueError:
        fail(f"read: line {number} of {env['CHECK_VIOLATIONS']} is not RULE X0 Y0 X1 Y1: {line!r}")
    judged += 1
    if any(bx0 - tolerance <= min(x0, x1) and max(x0, x1) <= bx1 + tolerance
           and by0 - tolerance <= min(y0, y1) and max(y0, y1) <= by1 + tolerance
           for bx0, by0, bx1, by1 in boxes):
        inside += 1
    else:
        outside.append(line.strip())

print(f"drc black boxes: {len(blocks)} instances of {env['CHECK_BLOCK']}, {len(boxes)} black-box footprints, "
      f"{judged} markers of {' '.join(rules)}")
if outside:
    fail(f"outside: {len(outside)} of {judged} markers lie outside every black box: {'; '.join(outside[:5])}")
print(f"PASS inside: {inside} of {judged} markers lie inside a black box of a hardened block")
