import argparse
import collections
import csv
import os
import re

FULL_ROLES = collections.Counter({"tielo": 1, "tiehi": 1, "inv": 2, "buf": 2, "nand2": 2, "nor2": 2, "nand3": 1,
                                  "nor3": 1, "aoi22": 1, "oai22": 1, "xor2": 1, "xnor2": 1, "flop": 2})
CHANNEL_ROLES = collections.Counter({"tielo": 1, "tiehi": 1, "inv": 2, "buf": 2, "nand2": 1, "nor2": 1})


def fail(message):
    raise SystemExit(f"spare table: {message}")


def kind_of(roles):
    if roles == FULL_ROLES:
        return "full"
    if roles == FULL_ROLES + FULL_ROLES:
        return "doubled"
    if roles == CHANNEL_ROLES:
        return "channel"
    return None


parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the final layout")
parser.add_argument("--cells", required=True, help="one row a spare cell (CSV)")
parser.add_argument("--groups", required=True, help="one row a group (CSV)")
arguments = parser.parse_args()

if not os.path.isfile(arguments.def_file):
    fail(f"no file {arguments.def_file}")
with open(arguments.def_file) as stream:
    text = stream.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"{arguments.def_file} has no UNITS line")
units = int(units.group(1))

# CELLS
cells = []
pattern = re.compile(r"^\s+- (spare_(\S+?)_([a-z0-9]+?)_(\d+)) (\S+) .*?\+ (PLACED|FIXED) \( (\d+) (\d+) \) (\S+)(?: \+ REGION (\S+))? ;", re.M)
for match in pattern.finditer(text):
    name, group, role, index, master, status, x, y, orientation, region = match.groups()
    cells.append({"instance": name, "group": group, "role": role, "cell": master, "status": status,
                  "x_um": int(x) / units, "y_um": int(y) / units, "orientation": orientation, "region": region or ""})
if not cells:
    fail(f"{arguments.def_file} holds no spare cell")
unfixed = [cell["instance"] for cell in cells if cell["status"] != "FIXED"]
if unfixed:
    fail(f"{len(unfixed)} spare cells are not fixed, the first {unfixed[0]}")

# GROUPS
by_group = collections.defaultdict(list)
for cell in cells:
    by_group[cell["group"]].append(cell)
groups = []
for group, members in sorted(by_group.items()):
    kind = kind_of(collections.Counter(cell["role"] for cell in members))
    if kind is None:
        fail(f"group {group} holds neither a full, a doubled nor a channel group")
    groups.append({"group": group, "kind": kind, "cells": len(members), "region": members[0]["region"],
                   "x_min_um": min(cell["x_um"] for cell in members), "y_min_um": min(cell["y_um"] for cell in members),
                   "x_max_um": max(cell["x_um"] for cell in members), "y_max_um": max(cell["y_um"] for cell in members)})

header = [f"# Written by scripts/spare_table.py from {arguments.def_file}."]
for path, rows in ((arguments.cells, cells), (arguments.groups, groups)):
    with open(path, "w", newline="") as stream:
        stream.write(header[0] + "\n")
        columns = [key for key in rows[0] if key != "status"]
        writer = csv.DictWriter(stream, fieldnames=columns, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})
kinds = collections.Counter(group["kind"] for group in groups)
print(f"spare table: {len(groups)} groups ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
      f"{len(cells)} cells")
