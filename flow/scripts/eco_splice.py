#!/usr/bin/env python3
import argparse
import re
import sys


def read_record(path):
    kinds = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net":
            kinds[fields[1]] = fields[2]
    return kinds


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    """Yields (name, first, last) line ranges of each net entry."""
    at = start + 1
    while at < end:
        match = re.match(r"\s*- (\S+)", lines[at])
        if not match:
            raise SystemExit(f"eco splice: cannot read line {at + 1}: {lines[at][:80]}")
        first = at
        while not lines[at].rstrip().endswith(";"):
            at += 1
        yield match.group(1), first, at
        at += 1


def routing(lines, first, last):
    """The routing statements of an entry, one per line, without the closing semicolon."""
    text = [line.rstrip() for line in lines[first:last + 1]]
    text[-1] = text[-1][:-1].rstrip()
    start = next((i for i, line in enumerate(text) if line.lstrip().startswith("+ ROUTED")), None)
    if start is None:
        return text, []
    return text[:start], text[start:]


# BRANCHES
# The router may split a base segment where the branch joins it, or rework a patch near the new
# pin. A loaded net therefore keeps its base statements as they are, and takes from the scratch
# route only the statements that add metal.
def statements(lines):
    text = " ".join(line.strip() for line in lines)
    text = re.sub(r"^\+ ROUTED\s*", "", text)
    return [part.strip() for part in re.split(r"\bNEW\b", text) if part.strip()]


def elements(statement):
    tokens = statement.split()
    layer = tokens[0]
    rest = " ".join(tokens[1:])
    found = []
    last = None
    points = []
    for match in re.finditer(r"(RECT)?\s*\(\s*([^()]*?)\s*\)|([A-Za-z_]\w*)", rest):
        if match.group(2) is not None:
            values = match.group(2).split()
            if match.group(1):
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                found.append(("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                continue
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
        elif match.group(3) not in ("MASK", "VIRTUAL", "STYLE", "TAPER"):
            found.append(("via", match.group(3), last[0], last[1]))
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2:
            found.append(("run", layer, "v", x1, min(y1, y2), max(y1, y2)))
        else:
            found.append(("run", layer, "h", y1, min(x1, x2), max(x1, x2)))
    return found


def new_statements(base, routed):
    runs = {}
    known = set()
    for statement in statements(base):
        for element in elements(statement):
            if element[0] == "run":
                runs.setdefault(element[1:4], []).append(element[4:])
            else:
                known.add(element)
    def covered(element):
        if element[0] != "run":
            return element in known
        return any(low <= element[4] and element[5] <= high for low, high in merge(runs.get(element[1:4], [])))
    return [statement for statement in statements(routed)
            if not all(covered(element) for element in elements(statement))]


def merge(spans):
    out = []
    for low, high in sorted(spans):
        if out and low <= out[-1][1]:
            out[-1][1] = max(out[-1][1], high)
        else:
            out.append([low, high])
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = read_record(args.record)
    routed_lines = open(args.routed).read().split("\n")
    start, end = nets_section(routed_lines)
    wiring = {}
    for name, first, last in entries(routed_lines, start, end):
        if name in kinds and routing(routed_lines, first, last)[1]:
            wiring[name] = routing(routed_lines, first, last)[1]

    lines = open(args.edit).read().split("\n")
    start, end = nets_section(lines)
    out = lines[:start + 1]
    spliced = {}
    for name, first, last in entries(lines, start, end):
        if name not in kinds or name not in wiring:
            out.extend(lines[first:last + 1])
            continue
        head, base = routing(lines, first, last)
        branch = wiring[name]
        if kinds[name] == "loaded":
            if not base:
                raise SystemExit(f"eco splice: loaded net {name} has no base wiring")
            extra = new_statements(base, branch)
            if not extra:
                raise SystemExit(f"eco splice: loaded net {name} got no branch")
            body = base + ["      NEW " + statement for statement in extra]
        else:
            if base:
                raise SystemExit(f"eco splice: {kinds[name]} net {name} still has wiring")
            body = branch
        body[-1] += " ;"
        out.extend(head + body)
        spliced[name] = kinds[name]
    out.extend(lines[end:])

    missing = [name for name in kinds if name not in spliced and name in wiring]
    if missing:
        raise SystemExit(f"eco splice: no entry for {', '.join(missing)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    counts = {}
    for kind in spliced.values():
        counts[kind] = counts.get(kind, 0) + 1
    print("eco splice: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) +
          f" nets spliced, {len(kinds) - len(spliced)} without routing")


if __name__ == "__main__":
    sys.exit(main())
