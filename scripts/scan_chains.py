#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys


# LIBERTY FUNCTIONS
class Expression:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while text[position:].strip():
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read the function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.at = 0
        self.tree = self.parse_or()
        if self.at != len(self.tokens):
            raise ValueError(f"cannot read the function '{text}'")
        self.inputs = sorted({token for token in self.tokens if token[0].isalpha() or token[0] == "_"})

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_not()]
        # Two operands side by side are an AND in Liberty.
        while self.peek() not in (None, "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_not()])
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced function '{self.text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            raise ValueError(f"cannot read the function '{self.text}'")
        return ("pin", token)

    def value(self, values, node=None):
        """Three-valued: None stands for an unknown input."""
        kind, body = node or self.tree
        if kind == "const":
            return body
        if kind == "pin":
            return values.get(body)
        results = [self.value(values, child) for child in body]
        if kind == "not":
            return None if results[0] is None else 1 - results[0]
        if kind == "and":
            return 0 if 0 in results else None if None in results else 1
        if kind == "or":
            return 1 if 1 in results else None if None in results else 0
        return None if None in results else sum(results) % 2


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None          # ff or latch
        self.state_names = ()
        self.state_input = None    # next_state or data_in

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


GROUP = re.compile(r'^\s*(cell|pin|ff|latch)\s*\(\s*"?([^)"]*)"?\s*\)')
ATTRIBUTE = re.compile(r'^\s*(direction|function|next_state|data_in)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            cell = None
            pin = None
            for line in channel:
                if ":" in line:
                    match = ATTRIBUTE.match(line) if cell else None
                    if not match:
                        continue
                    key, text = match.groups()
                    if key == "direction" and pin:
                        cell.directions.setdefault(pin, text.strip())
                    elif key == "function" and pin:
                        cell.functions.setdefault(pin, Expression(text))
                    elif key in ("next_state", "data_in") and cell.state and pin is None:
                        cell.state_input = Expression(text)
                    continue
                match = GROUP.match(line)
                if not match:
                    continue
                kind, name = match.groups()
                if kind == "cell":
                    cell = Cell(name) if name in wanted and name not in cells else None
                    if cell:
                        cells[name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif kind == "pin":
                    pin = name.strip()
                else:
                    cell.state = kind
                    cell.state_names = tuple(part.strip() for part in name.split(","))
                    pin = None
    return cells


# DEF
def plain(name):
    return str(name).replace("\\", "")


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    pin_net = {}
    section = None
    net = None
    collecting = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            if text.startswith("END "):
                section = None
                collecting = False
                continue
            head = text.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS"):
                section = head
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                components[fields[1]] = fields[2]
            elif section == "PINS" and text.startswith("- "):
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                ports[text.split()[1]] = direction.group(1) if direction else None
            elif section == "NETS":
                if text.startswith("- "):
                    fields = text.split(None, 2)
                    net = fields[1]
                    nets[net] = []
                    collecting = True
                    text = fields[2] if len(fields) > 2 else ""
                elif not (collecting and text.startswith("(")):
                    collecting = False
                    continue
                connections = re.split(r"[+;]", text, maxsplit=1)
                for inst, pin in pair.findall(connections[0]):
                    nets[net].append((inst, pin))
                    pin_net.setdefault((inst, pin), net)
                if len(connections) > 1:
                    collecting = False
    return components, ports, nets, pin_net


def read_block_chains(path):
    chains = {}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return chains


# SHIFT MODE
class Design:
    def __init__(self, components, ports, nets, pin_net, cells, blocks, held):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.pin_net = pin_net
        self.cells = cells
        self.blocks = blocks
        self.values = {}
        self.propagate(held)

    def input_values(self, inst, cell):
        return {pin: self.values.get(self.pin_net.get((inst, pin))) for pin in cell.inputs()}

    def propagate(self, held):
        """Constants of shift mode, from the held ports and the tie cells on
        through combinational cells."""
        pending = []
        for port, value in held.items():
            net = self.pin_net.get(("PIN", port))
            if net:
                self.values[net] = value
                pending.append(net)
        for inst, master in self.components.items():
            tie = re.match(r"TIE(HI|LO)", master)
            if tie and master in self.cells:
                # The kit's Liberty gives its tie cells no function.
                for pin in self.cells[master].outputs():
                    net = self.pin_net.get((inst, pin))
                    if net:
                        self.values[net] = int(tie.group(1) == "HI")
                        pending.append(net)
        while pending:
            net = pending.pop()
            for inst, pin in self.nets.get(net, []):
                cell = self.cells.get(self.components.get(inst))
                if cell is None or cell.state or cell.directions.get(pin) != "input":
                    continue
                values = self.input_values(inst, cell)
                for output, function in cell.functions.items():
                    out_net = self.pin_net.get((inst, output))
                    if out_net and out_net not in self.values:
                        value = function.value(values)
                        if value is not None:
                            self.values[out_net] = value
                            pending.append(out_net)

    @staticmethod
    def sensitivity(function, pin, values):
        """How a function follows one input when every input that is not
        given takes each value: following, inverting, independent or mixed."""
        low = function.value({**values, pin: 0})
        high = function.value({**values, pin: 1})
        if low is not None and high is not None:
            return "independent" if low == high else "following" if high else "inverting"
        free = [name for name in function.inputs if name != pin and values.get(name) is None]
        # Wide functional gates are never part of a chain, so they are not
        # enumerated.
        if len(free) > 4:
            return "mixed"
        seen = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            trial = dict(values)
            trial.update(zip(free, bits))
            seen.add((function.value({**trial, pin: 0}), function.value({**trial, pin: 1})))
        if all(low == high for low, high in seen):
            return "independent"
        if seen == {(0, 1)}:
            return "following"
        if seen == {(1, 0)}:
            return "inverting"
        return "mixed"

    def state_outputs(self, inst, cell, pin):
        """The outputs that carry a value taken in at one input of a flop or
        latch, as (net, inverting)."""
        capture = self.sensitivity(cell.state_input, pin, self.input_values(inst, cell))
        if capture not in ("following", "inverting"):
            return capture
        if cell.state == "ff":
            # A plain flop also takes a chain's bit at its data input; only an
            # input that the held ports select is a scan input.
            unheld = {name: None for name in cell.inputs()}
            if self.sensitivity(cell.state_input, pin, unheld) != "mixed":
                return "independent"
        found = []
        for output, function in cell.functions.items():
            seen = []
            for bit in (0, 1):
                state = dict(zip(cell.state_names, (bit, 1 - bit)))
                seen.append(function.value(state))
            net = self.pin_net.get((inst, output))
            if net and seen in ([0, 1], [1, 0]):
                found.append((net, (capture == "inverting") != (seen == [1, 0])))
        return found

    def successors(self, net, inverted):
        """The next chain elements after a net, through repeaters and test
        gates, as (kind, instance, pin, inverted, outputs)."""
        found = []
        unheld = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if inst == "PIN":
                    if self.ports.get(pin) == "OUTPUT" and re.match(r"scan_out\[\d+\]$", pin):
                        found.append(("port", pin, None, inverted, []))
                    continue
                master = self.components.get(inst)
                if master in self.blocks:
                    index = re.match(r"scan_in\[(\d+)\]$", pin)
                    if index and int(index.group(1)) in self.blocks[master]:
                        found.append(("block", inst, int(index.group(1)), inverted, []))
                    continue
                cell = self.cells.get(master)
                if cell is None or cell.directions.get(pin) != "input":
                    continue
                if cell.state:
                    outputs = self.state_outputs(inst, cell, pin)
                    if outputs == "mixed":
                        unheld.append(f"{plain(inst)} {pin}")
                    elif isinstance(outputs, list):
                        kind = "flop" if cell.state == "ff" else "latch"
                        found.append((kind, inst, pin, inverted, outputs))
                    continue
                values = self.input_values(inst, cell)
                for output, function in cell.functions.items():
                    follows = self.sensitivity(function, pin, values)
                    out_net = self.pin_net.get((inst, output))
                    if out_net and follows in ("following", "inverting"):
                        pending.append((out_net, inverted != (follows == "inverting")))
        return found, unheld

    def trace(self, index):
        net = self.pin_net.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            return None, f"scan_in[{index}] has no net"
        fronts = [(net, False)]
        flops = 0
        latches = 0
        through = []
        visited = set()
        while True:
            found = []
            unheld = []
            for net, inverted in fronts:
                more, unsure = self.successors(net, inverted)
                found += more
                unheld += unsure
            if unheld:
                return None, f"after {flops} flops {unheld[0]} is not held in shift mode"
            if len(found) != 1:
                names = ", ".join(plain(item[1]) for item in found[:4])
                return None, f"{'splits' if found else 'stops'} after {flops} flops" + (f" ({names})" if names else "")
            kind, inst, pin, inverted, outputs = found[0]
            if kind == "port":
                if inst != f"scan_out[{index}]":
                    return None, f"ends at {inst} after {flops} flops"
                return (flops, int(inverted), latches, through), None
            if (inst, pin) in visited:
                return None, f"meets {plain(inst)} a second time after {flops} flops"
            visited.add((inst, pin))
            if kind == "block":
                length, block_inverted = self.blocks[self.components[inst]][pin]
                flops += length
                through.append((inst, pin, length))
                net = self.pin_net.get((inst, f"scan_out[{pin}]"))
                if net is None:
                    return None, f"{plain(inst)} scan_out[{pin}] is open"
                fronts = [(net, inverted != bool(block_inverted))]
                continue
            if kind == "flop":
                flops += 1
            else:
                latches += 1
            fronts = [(net, inverted != flip) for net, flip in outputs]


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a placed design from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--block", action="append", default=[], help="MASTER=FILE, chains of a hardened block")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE in shift mode")
    parser.add_argument("--chains", type=int, required=True, help="chains that the design must have")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    components, ports, nets, pin_net = read_def(arguments.def_file)
    if not components or not nets:
        sys.exit(f"scan chains: no components or nets in {arguments.def_file}")
    cells = read_liberty(arguments.liberty.split(), set(components.values()))
    blocks = {}
    for entry in arguments.block:
        master, path = entry.split("=", 1)
        blocks[master] = read_block_chains(path)
    held = {port: int(value) for port, value in (entry.split("=", 1) for entry in arguments.hold)}
    design = Design(components, ports, nets, pin_net, cells, blocks, held)

    scan_inputs = sorted(int(match.group(1)) for match in
                         (re.match(r"scan_in\[(\d+)\]$", port) for port in ports) if match)
    chains = []
    faults = []
    for index in scan_inputs:
        result, fault = design.trace(index)
        if fault:
            faults.append(f"chain {index} {fault}")
        else:
            chains.append((index,) + result)

    with open(arguments.out, "w") as channel:
        channel.write(f"# Written by scripts/scan_chains.py from {arguments.def_file}.\n")
        channel.write("# chain flops inverted latches through\n")
        for index, length, inverted, latches, through in chains:
            names = ",".join(f"{plain(inst)}:{pin}" for inst, pin, _ in through)
            channel.write(f"{index} {length} {inverted} {latches} {names or '-'}\n")

    print(f"scan chains: {len(chains)} traced of {len(scan_inputs)} scan inputs in {arguments.def_file}, "
          f"{arguments.chains} expected")
    for index, length, inverted, latches, through in chains:
        print(f"  chain {index:2d}  {length:5d} flops  {'inverted' if inverted else 'not inverted':12s}  "
              f"{latches} lockup latches  {' '.join(f'{plain(inst)}:{pin}' for inst, pin, _ in through)}")
    own = sum(1 for master in components.values() if master in cells and cells[master].state == "ff")
    on_chains = sum(chain[1] - sum(length for _, _, length in chain[4]) for chain in chains)
    print(f"  {own} flops in the design, {on_chains} of them on its chains")
    no_view = sorted(set(components.values()) - set(cells) - set(blocks))
    no_view = [master for master in no_view if not re.match(r"(FILLER|DECAP|TAPCELL)", master)]
    if no_view:
        print(f"  without a Liberty view, so on no chain: {', '.join(no_view)}")
    for fault in faults:
        print(f"  FAULT {fault}")
    if faults or len(chains) != arguments.chains:
        sys.exit(1)


if __name__ == "__main__":
    main()
