#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# DEF NETS
def read_nets(path):
    """Pins and wiring statements of every regular net."""
    nets = {}
    in_nets = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                match = re.match(r"- (\S+)\s*(.*);$", text)
                if not match:
                    raise SystemExit(f"eco compare: cannot read the net entry '{text[:80]}' in {path}")
                name, body = match.groups()
                head, _, routing = body.partition("+ ROUTED")
                pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
                nets[name] = (pins, routing)
    if entry:
        raise SystemExit(f"eco compare: {path} ends inside a net entry")
    return nets


def geometry(routing):
    """Wire intervals by layer and track, vias and patches of one net's routing."""
    runs = {}
    vias = set()
    rects = set()
    if not routing.strip():
        return runs, vias, rects
    for statement in re.split(r"\bNEW\b", routing):
        tokens = statement.split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        rest = re.sub(r"\bMASK \d+\b|\bTAPER\b|\bTAPERRULE \S+|\bSTYLE \d+\b", "", rest)
        points = []
        last = None
        for match in re.finditer(r"\(\s*([^()]*?)\s*\)|([A-Za-z_][\w\[\]\.$]*)", rest):
            if match.group(1) is not None:
                values = match.group(1).split()
                if rest[:match.start()].rstrip().endswith("RECT"):
                    x, y = last
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    rects.add((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
            else:
                word = match.group(2)
                if word in ("RECT", "VIRTUAL"):
                    continue
                if last is None:
                    raise SystemExit(f"eco compare: via {word} before any point in '{statement[:80]}'")
                vias.add((word, last[0], last[1]))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                runs.setdefault((layer, "v", x1), []).append((min(y1, y2), max(y1, y2)))
            elif y1 == y2:
                runs.setdefault((layer, "h", y1), []).append((min(x1, x2), max(x1, x2)))
            else:
                raise SystemExit(f"eco compare: diagonal wire in '{statement[:80]}'")
    merged = {}
    for key, spans in runs.items():
        spans.sort()
        out = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= out[-1][1]:
                out[-1][1] = max(out[-1][1], high)
            else:
                out.append([low, high])
        merged[key] = [tuple(span) for span in out]
    return merged, vias, rects


def covered(base, eco):
    """The base geometry lies inside the ECO's."""
    base_runs, base_vias, base_rects = base
    eco_runs, eco_vias, eco_rects = eco
    for key, spans in base_runs.items():
        for low, high in spans:
            if not any(a <= low and high <= b for a, b in eco_runs.get(key, [])):
                return False
    return base_vias <= eco_vias and base_rects <= eco_rects


def layers(shape):
    runs, vias, rects = shape
    names = {key[0] for key in runs} | {rect[0] for rect in rects}
    for name, _, _ in vias:
        match = re.match(r"VIA(\d)(\d)", name)
        names.add(f"V{match.group(1)}" if match else name)
    return names


def level(name):
    match = re.match(r"[MV](\d+)$", name)
    return int(match.group(1)) if match else 99


def layer_order(name):
    return (level(name), name.startswith("V"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--record", required=True, help="the ECO script's record of edited nets")
    parser.add_argument("--top-layer", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {}
    for line in open(args.record):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net":
            kinds[fields[1]] = fields[2]
    base = read_nets(args.base)
    eco = read_nets(args.eco)
    faults = []
    rows = []
    rerouted = []
    changed_layers = set()
    for name in sorted(set(base) | set(eco)):
        before = geometry(base[name][1]) if name in base else ({}, set(), set())
        after = geometry(eco[name][1]) if name in eco else ({}, set(), set())
        if before == after and base.get(name, ([],))[0] == eco.get(name, ([],))[0]:
            continue
        kind = kinds.get(name)
        if kind is None:
            faults.append(f"{name} changed but the ECO script did not edit it")
        if before != after:
            rerouted.append(name)
            old_runs, old_vias, old_rects = before
            new_runs, new_vias, new_rects = after
            for key in set(old_runs) | set(new_runs):
                if old_runs.get(key) != new_runs.get(key):
                    changed_layers.add(key[0])
            for shape in (old_vias ^ new_vias) | (old_rects ^ new_rects):
                changed_layers |= layers(({}, {shape} if len(shape) == 3 else set(),
                                          {shape} if len(shape) == 5 else set()))
        if kind == "loaded" and not covered(before, after):
            faults.append(f"{name} lost base wiring")
        top = max([level(layer) for layer in layers(after)] or [0])
        if top > args.top_layer:
            faults.append(f"{name} has wiring on M{top}")
        rows.append((name, kind or "-", ",".join(sorted(layers(before), key=layer_order)) or "-",
                     ",".join(sorted(layers(after), key=layer_order)) or "-"))
    for name in kinds:
        if name not in eco and name in base and kinds[name] != "cut":
            faults.append(f"edited net {name} is missing from the ECO DEF")
    above = sorted(layer for layer in changed_layers if level(layer) > args.top_layer)
    if above:
        faults.append(f"wiring changed on {', '.join(above)}")

    with open(args.out, "w") as handle:
        handle.write("net\tkind\tlayers_before\tlayers_after\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"eco compare: {len(rows)} nets differ, {len(rerouted)} with changed wiring, "
          f"{len(kinds)} edited by the ECO script, layers changed: "
          f"{', '.join(sorted(changed_layers, key=layer_order)) or 'none'}")
    if faults:
        print("FAIL eco_compare:\n" + "\n".join(f"  {fault}" for fault in faults))
        return 1
    print("PASS eco_compare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
