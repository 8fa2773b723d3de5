import argparse
import collections
import os
import re


def fail(message):
    raise SystemExit(f"spare gcells: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as stream:
        return stream.read()


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the design after global routing")
parser.add_argument("--guides", required=True, help="the global router's guides")
parser.add_argument("--lef", required=True, nargs="+", help="cell LEFs, for the spares' widths")
parser.add_argument("--layers", required=True, nargs="+")
arguments = parser.parse_args()

# GRID AND TRACKS
text = read_text(arguments.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"{arguments.def_file} has no UNITS line")
units = int(units.group(1))
grid = {}
for axis, origin, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M):
    grid[axis] = (int(origin), int(count), int(step))
if set(grid) != {"X", "Y"}:
    fail(f"{arguments.def_file} has no gcell grid in both axes")

# A layer's tracks in its preferred direction, horizontal on the even layers:
# M2 has several track patterns a row, one TRACKS line each.
tracks = collections.defaultdict(float)
for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
    if not re.fullmatch(r"M\d+", layer):
        continue
    across = "Y" if int(layer[1:]) % 2 == 0 else "X"
    if axis == across:
        tracks[layer] += grid[axis][2] / int(step)
capacity = {}
for layer in arguments.layers:
    if tracks[layer] == 0:
        fail(f"no tracks across {layer}")
    capacity[layer] = tracks[layer]

# SPARE GROUPS
widths = {}
for lef in arguments.lef:
    for name, width in re.findall(r"^MACRO (\S+)\s.*?^\s+SIZE ([0-9.]+) BY", read_text(lef), re.M | re.S):
        widths[name] = float(width)
groups = {}
for match in re.finditer(r"^\s+- spare_(\S+?)_([a-z0-9]+)_(\d+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M):
    group, _, _, master, x, y = match.groups()
    if master not in widths:
        fail(f"no width for {master}")
    left, bottom = int(x), int(y)
    right = left + int(round(widths[master] * units))
    top = bottom + int(round(0.27 * units))
    box = groups.get(group, [left, bottom, right, top])
    groups[group] = [min(box[0], left), min(box[1], bottom), max(box[2], right), max(box[3], top)]
if not groups:
    fail(f"{arguments.def_file} holds no spare cell")

# DEMAND
# Each net counts once in every gcell that its guides cover on a layer.
guides = read_text(arguments.guides)
use = collections.Counter()
nets = 0
for block in re.finditer(r"^(\S+)\n\(\n(.*?)^\)", guides, re.M | re.S):
    nets += 1
    covered = set()
    for left, bottom, right, top, layer in re.findall(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$", block.group(2), re.M):
        if layer not in capacity:
            continue
        x0 = (int(left) - grid["X"][0]) // grid["X"][2]
        x1 = (int(right) - 1 - grid["X"][0]) // grid["X"][2]
        y0 = (int(bottom) - grid["Y"][0]) // grid["Y"][2]
        y1 = (int(top) - 1 - grid["Y"][0]) // grid["Y"][2]
        for column in range(x0, x1 + 1):
            for row in range(y0, y1 + 1):
                covered.add((layer, column, row))
    use.update(covered)
if nets == 0:
    fail(f"{arguments.guides} holds no net")

# REPORT
# Use is the nets guided through a gcell over its tracks, with no allowance
# for supply wires, and a net with pins in a gcell counts there too, so a
# gcell can read over 100%. The design's figure is the mean over every gcell
# that the layer's guides touch.
print(f"spare gcells: {len(groups)} groups, {nets} nets guided, gcells of {grid['X'][2] / units:.2f} um")
print(f"{'layer':6} {'tracks':>7} {'design':>8} {'groups':>8} {'over 80%':>9} {'worst':>8}  worst group")
for layer in arguments.layers:
    used = [count / capacity[layer] for (name, column, row), count in use.items() if name == layer]
    if not used:
        fail(f"no guide on {layer}")
    under = []
    worst = (0.0, "")
    for group, (left, bottom, right, top) in sorted(groups.items()):
        for column in range((left - grid["X"][0]) // grid["X"][2], (right - 1 - grid["X"][0]) // grid["X"][2] + 1):
            for row in range((bottom - grid["Y"][0]) // grid["Y"][2], (top - 1 - grid["Y"][0]) // grid["Y"][2] + 1):
                share = use.get((layer, column, row), 0) / capacity[layer]
                under.append(share)
                worst = max(worst, (share, group))
    full = sum(1 for share in under if share > 0.8)
    print(f"{layer:6} {capacity[layer]:7.1f} {100 * sum(used) / len(used):7.1f}% {100 * sum(under) / len(under):7.1f}% "
          f"{100 * full / len(under):8.1f}% {100 * worst[0]:7.1f}%  {worst[1]}")
