import gzip
import os
import re
import sys

from pyosys import libyosys as ys

TITLE = "check_sram_gates"

# Yosys gates that read_liberty builds cell functions from, with their inputs.
GATE_INPUTS = {
    "$_BUF_": "A", "$_NOT_": "A", "$_AND_": "AB", "$_OR_": "AB", "$_XOR_": "AB", "$_NAND_": "AB",
    "$_NOR_": "AB", "$_XNOR_": "AB", "$_ANDNOT_": "AB", "$_ORNOT_": "AB", "$_MUX_": "ABS",
    "$_NMUX_": "ABS", "$_AOI3_": "ABC", "$_OAI3_": "ABC", "$_AOI4_": "ABCD", "$_OAI4_": "ABCD",
}


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckError(f"{name} is not set")
    return value


def setting_file(name):
    path = setting(name)
    if not os.path.isfile(path):
        raise CheckError(f"{name} names {path}, which does not exist")
    return path


def ident(name):
    return ys.IdString("\\" + name)


def bare(text):
    return text[1:] if text.startswith("\\") else text


def plain(idstring):
    return bare(idstring.str())


# RESULTS
# CHECKS narrows a run to some of the checks, so that a planted fault can be
# tried against the one check that must find it.
selected = os.environ.get("CHECKS", "").replace(",", " ").split()
passed = []
failed = []


def wanted(name):
    return not selected or name in selected


def result(name, ok, detail, lines=()):
    if not wanted(name):
        return
    (passed if ok else failed).append(name)
    say(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    for line in lines:
        say(f"  {line}")


def finish():
    for name in selected:
        if name not in passed and name not in failed:
            failed.append(name)
            say(f"FAIL {name}: no such check")
    total = len(passed) + len(failed)
    if total == 0:
        say(f"FAIL {TITLE}: no check ran")
        sys.exit(1)
    if failed:
        say(f"FAIL {TITLE}: {len(failed)} of {total} checks failed ({', '.join(failed)})")
        sys.exit(1)
    say(f"PASS {TITLE}: {total} check{'' if total == 1 else 's'} passed")
    sys.exit(0)


# LIBERTY
def read_text(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("utf-8", "replace")


CELL_GROUP = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)', re.M)
PIN_GROUP = re.compile(r'^\s*pin\s*\(\s*"?([^"\s)]+)"?\s*\)', re.M)
GATE_ROLE = re.compile(r'clock_gate_(clock|enable|test|out)_pin\s*:\s*true')


def clock_gate_cells(paths):
    """Integrated clock gates by cell name, each with its pins by role, and the files that hold them."""
    cells = {}
    files = []
    for path in paths:
        text = read_text(path)
        if "clock_gating_integrated_cell" not in text:
            continue
        files.append(path)
        groups = list(CELL_GROUP.finditer(text))
        for index, group in enumerate(groups):
            end = groups[index + 1].start() if index + 1 < len(groups) else len(text)
            body = text[group.start():end]
            if "clock_gating_integrated_cell" not in body:
                continue
            roles = {}
            pins = list(PIN_GROUP.finditer(body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                for role in GATE_ROLE.findall(body[pin.end():pin_end]):
                    roles[role] = pin.group(1)
            missing = sorted({"clock", "enable", "out"} - roles.keys())
            if missing:
                raise CheckError(f"clock gate {group.group(1)} in {path} names no {' or '.join(missing)} pin")
            cells[group.group(1)] = roles
    return cells, files


# CONNECTIVITY
def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class Nets:
    """The nets of a module: bits joined by its assignments, and the cell pin that drives each net."""

    def __init__(self, design, module, output_ports):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.join(bit_key(a), bit_key(b))
        self.drivers = {}
        self.unknown = set()
        for cell in module.cells_.values():
            outputs = output_ports(design, cell)
            if outputs is None:
                self.unknown.add(cell.type.str())
                continue
            for port, signal in cell.connections_.items():
                if port.str() in outputs:
                    for offset, bit in enumerate(signal.to_sigbit_vector()):
                        self.drivers.setdefault(self.find(bit_key(bit)), []).append((cell, port.str(), offset))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent.get(key, key)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # A constant stays the root, so that a tied net reads as the constant.
            if b[0] == "const":
                a, b = b, a
            self.parent[b] = a

    def driver(self, key):
        return self.drivers.get(self.find(key), [])


output_cache = {}


def module_outputs(design, cell):
    name = cell.type.str()
    if name not in output_cache:
        module = design.module(cell.type)
        output_cache[name] = None if module is None else {
            wire.name.str() for wire in module.wires_.values() if wire.port_output}
    return output_cache[name]


def module_inputs(module):
    return [wire for wire in module.wires_.values() if wire.port_input]


def repeater_kind(design, module):
    """'buffer' or 'inverter' for a one-input, one-output cell whose function is A or !A."""
    inputs = module_inputs(module)
    outputs = [wire for wire in module.wires_.values() if wire.port_output]
    if len(inputs) != 1 or len(outputs) != 1 or inputs[0].width != 1 or outputs[0].width != 1:
        return None
    if module.get_blackbox_attribute():
        return None
    nets = Nets(design, module, lambda design, cell: {"\\Y"} if cell.type.str() in GATE_INPUTS else None)
    if nets.unknown:
        return None
    source = nets.find((inputs[0].name.str(), 0))

    def value(key, given, depth=0):
        key = nets.find(key)
        if key == source:
            return given
        if key[0] == "const":
            return {"S0": 0, "S1": 1}.get(key[1].split(".")[-1])
        drivers = nets.driver(key)
        if len(drivers) != 1 or depth > 64:
            return None
        cell = drivers[0][0]
        pins = {}
        for pin in GATE_INPUTS[cell.type.str()]:
            pins[pin] = value(bit_key(cell.connections_[ys.IdString("\\" + pin)].to_sigbit_vector()[0]),
                              given, depth + 1)
            if pins[pin] is None:
                return None
        a, b, c, d, s = (pins.get(pin) for pin in "ABCDS")
        return {
            "$_BUF_": lambda: a, "$_NOT_": lambda: 1 - a, "$_AND_": lambda: a & b, "$_OR_": lambda: a | b,
            "$_XOR_": lambda: a ^ b, "$_NAND_": lambda: 1 - (a & b), "$_NOR_": lambda: 1 - (a | b),
            "$_XNOR_": lambda: 1 - (a ^ b), "$_ANDNOT_": lambda: a & (1 - b), "$_ORNOT_": lambda: a | (1 - b),
            "$_MUX_": lambda: b if s else a, "$_NMUX_": lambda: 1 - (b if s else a),
            "$_AOI3_": lambda: 1 - ((a & b) | c), "$_OAI3_": lambda: 1 - ((a | b) & c),
            "$_AOI4_": lambda: 1 - ((a & b) | (c & d)), "$_OAI4_": lambda: 1 - ((a | b) & (c & d)),
        }[cell.type.str()]()

    response = tuple(value((outputs[0].name.str(), 0), given) for given in (0, 1))
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(response)


def pin_bit(cell, pin):
    signal = cell.connections_.get(ys.IdString("\\" + pin))
    if signal is None or signal.size() != 1:
        return None
    return signal.to_sigbit_vector()[0]


def net_name(key):
    if key[0] == "const":
        return "a constant"
    return f"{bare(key[0])}[{key[1]}]" if key[1] else bare(key[0])


def net_label(nets, key):
    root = nets.find(key)
    if root[0] == "const":
        return f"constant {root[1][-1]}"
    drivers = nets.driver(root)
    if len(drivers) == 1:
        cell, port, offset = drivers[0]
        return f"{net_name(root)} (from {bare(port)} of {plain(cell.name)})"
    return net_name(root)


# CLOCK PATHS
def trace_clock(nets, cell, pin, clock_root, classify, gate_cells):
    """The cells from a clock pin back to the clock port, nearest first, and why the trace stopped short."""
    path = []
    bit = pin_bit(cell, pin)
    if bit is None:
        return path, f"pin {pin} is not connected"
    key = bit_key(bit)
    while nets.find(key) != clock_root:
        if len(path) > 200:
            return path, "the clock path has over 200 cells, or a loop"
        root = nets.find(key)
        if root[0] == "const":
            return path, f"the clock is tied to a constant after {len(path)} cells"
        drivers = nets.driver(key)
        if not drivers:
            return path, f"net {net_name(root)} has no driver and is not the clock port"
        if len(drivers) > 1:
            return path, f"net {net_name(root)} has {len(drivers)} drivers"
        driver = drivers[0][0]
        kind = classify(driver.type)
        if kind in ("buffer", "inverter"):
            source = module_inputs(classify.design.module(driver.type))[0].name.str()
            bit = pin_bit(driver, bare(source))
        elif kind == "gate":
            bit = pin_bit(driver, gate_cells[plain(driver.type)]["clock"])
        elif kind == "unknown":
            return path, (f"{plain(driver.name)} drives net {net_name(root)}, and {plain(driver.type)} "
                          f"has no Liberty view")
        else:
            return path, (f"{plain(driver.name)} ({plain(driver.type)}) drives net "
                          f"{net_name(root)}, and is neither a buffer, an inverter nor a clock gate")
        path.append((driver, kind))
        if bit is None:
            return path, f"the clock input of {plain(driver.name)} is not connected"
        key = bit_key(bit)
    return path, None


class Classifier:
    def __init__(self, design, gate_cells):
        self.design = design
        self.gate_cells = gate_cells
        self.kinds = {}

    def __call__(self, cell_type):
        name = cell_type.str()
        if name not in self.kinds:
            module = self.design.module(cell_type)
            if bare(name) in self.gate_cells:
                self.kinds[name] = "gate"
            elif module is None:
                self.kinds[name] = "unknown"
            else:
                self.kinds[name] = repeater_kind(self.design, module) or "other"
        return self.kinds[name]


# PROOF
def gate_output(design, cell):
    if cell.type.str() in GATE_INPUTS:
        return {"\\Y"}
    return module_outputs(design, cell) or set()


combinational_cache = {}


def is_combinational(design, cell_type):
    name = cell_type.str()
    if name not in combinational_cache:
        module = design.module(cell_type)
        combinational_cache[name] = (module is not None and not module.get_blackbox_attribute()
                                     and all(cell.type.str() in GATE_INPUTS for cell in module.cells_.values()))
    return combinational_cache[name]


def library_cone(design, nets, keys):
    """Names of the cells of the combinational cone of some nets, in cells of the library."""
    cells = set()
    pending = [nets.find(key) for key in keys]
    seen = set()
    while pending:
        key = pending.pop()
        if key in seen:
            continue
        seen.add(key)
        drivers = nets.driver(key)
        if len(drivers) != 1 or not is_combinational(design, drivers[0][0].type):
            continue
        cell = drivers[0][0]
        cells.add(cell.name.str())
        inputs = {wire.name.str() for wire in module_inputs(design.module(cell.type))}
        for port, signal in cell.connections_.items():
            if port.str() in inputs:
                pending.extend(nets.find(bit_key(bit)) for bit in signal.to_sigbit_vector())
    return cells


def cone(nets, keys):
    """Gates of the combinational cone of some nets, and the nets where it stops."""
    gates = {}
    stops = set()
    pending = [nets.find(key) for key in keys]
    seen = set()
    while pending:
        key = pending.pop()
        if key in seen:
            continue
        seen.add(key)
        drivers = nets.driver(key)
        if len(drivers) == 1 and drivers[0][0].type.str() in GATE_INPUTS:
            cell = drivers[0][0]
            gates[cell.name.str()] = cell
            for pin in GATE_INPUTS[cell.type.str()]:
                pending.append(nets.find(bit_key(cell.connections_[ys.IdString("\\" + pin)].to_sigbit_vector()[0])))
        elif key[0] != "const":
            stops.add(key)
    return gates, stops


def prove(design, module, index, gates, timeout, log):
    """Under ENA = 0 and SE = 0, the chip enable must be 0."""
    mark = ys.IdString(f"\\sram_gate_cone_{index}")
    for cell in gates.values():
        cell.set_bool_attribute(mark, True)
    for role in ("ce", "enable", "test"):
        module.wire(ident(f"sram_gate_{role}_{index}")).set_bool_attribute(mark, True)
    proof_log = f"{log}.proof_{index}"
    ys.run_pass(f"tee -q -o {proof_log} sat -ignore_unknown_cells -timeout {timeout} "
                f"-set sram_gate_enable_{index} 0 -set sram_gate_test_{index} 0 "
                f"-prove sram_gate_ce_{index} 0 -show sram_gate_ce_{index} a:sram_gate_cone_{index}", design)
    with open(proof_log) as handle:
        text = handle.read()
    with open(log, "a") as handle:
        handle.write(text)
    os.remove(proof_log)
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved"
    if "SAT proof finished - model found: FAIL!" in text:
        return "counterexample"
    return "undecided"


# RUN
def run():
    netlist = setting_file("CHECK_NETLIST")
    top = setting("CHECK_TOP")
    liberty = setting("CHECK_LIBERTY").split()
    macro_liberty = setting("CHECK_MACRO_LIBERTY").split()
    macros = setting("CHECK_MACROS").split()
    expected = int(setting("CHECK_MACRO_COUNT"))
    clock_port = setting("CHECK_CLOCK_PORT")
    clock_pin = setting("CHECK_CLOCK_PIN")
    enable_pin = setting("CHECK_ENABLE_PIN")
    timeout = int(setting("CHECK_TIMEOUT_S"))
    log = setting("CHECK_LOG")
    for path in liberty + macro_liberty:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty file {path}")
    open(log, "w").close()

    # LIBRARIES AND NETLIST
    # Cells with a function become logic. Macros and clock gates have none,
    # and come in as black boxes with their pin directions.
    gate_cells, gate_liberty = clock_gate_cells(liberty)
    if not gate_cells:
        raise CheckError("no Liberty file holds an integrated clock gate")
    design = ys.Design()
    cell_liberty = [path for path in liberty if path not in macro_liberty]
    for path in cell_liberty:
        ys.run_pass(f"tee -q -a {log} read_liberty -ignore_miss_func {path}", design)
    for path in macro_liberty + gate_liberty:
        ys.run_pass(f"tee -q -a {log} read_liberty -lib -ignore_redef {path}", design)
    ys.run_pass(f"tee -q -a {log} read_verilog {netlist}", design)
    module = design.module(ident(top))
    if module is None:
        raise CheckError(f"no module {top} in {netlist}")
    clock_wire = module.wire(ident(clock_port))
    if clock_wire is None or not clock_wire.port_input:
        raise CheckError(f"{top} has no input port {clock_port}")
    nets = Nets(design, module, module_outputs)
    classify = Classifier(design, gate_cells)
    clock_root = nets.find(bit_key(ys.SigSpec(clock_wire).to_sigbit_vector()[0]))
    say(f"netlist: {netlist} ({top}, {len(module.cells_)} cells)")
    if nets.unknown:
        names = ", ".join(sorted(bare(name) for name in nets.unknown))
        say(f"  cells without a Liberty view, whose outputs the proof leaves free: {names}")

    # MACROS
    instances = sorted((cell for cell in module.cells_.values() if plain(cell.type) in macros),
                       key=lambda cell: cell.name.str())
    result("macros", len(instances) == expected,
           f"{len(instances)} SRAMs of {', '.join(macros)}, {expected} expected")

    # CLOCK PATHS
    rows = []
    path_faults = []
    tree_faults = []
    users = {}
    for cell in instances:
        name = plain(cell.name)
        row = {"cell": cell, "name": name}
        rows.append(row)
        path, problem = trace_clock(nets, cell, clock_pin, clock_root, classify, gate_cells)
        gates = [index for index, (step, kind) in enumerate(path) if kind == "gate"]
        if len(gates) != 1:
            if len(gates) > 1 or not problem:
                path_faults.append(f"{name}: {len(gates)} clock gates on its clock path, 1 expected")
            else:
                path_faults.append(f"{name}: no clock gate found, {problem}")
            continue
        gate = path[gates[0]][0]
        row["gate"] = gate
        row["gate_name"] = plain(gate.name)
        row["to_macro"] = path[:gates[0]]
        row["from_port"] = path[gates[0] + 1:]
        users.setdefault(gate.name.str(), []).append(name)
        if problem:
            tree_faults.append(f"{name}: the clock of {row['gate_name']} does not reach {clock_port}, {problem}")
        for part, steps in (("gate to SRAM", row["to_macro"]), ("clock port to gate", row["from_port"])):
            inversions = sum(1 for step, kind in steps if kind == "inverter")
            if inversions % 2:
                tree_faults.append(f"{name}: an odd number of inverters ({inversions}) from {part}")
    for gate, names in users.items():
        if len(names) > 1:
            path_faults.append(f"{bare(gate)} gates {len(names)} SRAMs ({', '.join(names)})")
    traced = [row for row in rows if "gate" in row]
    shared = {name for names in users.values() if len(names) > 1 for name in names}
    own = sum(1 for row in traced if row["name"] not in shared)
    result("gates", own == len(rows) > 0,
           f"{own} of {len(rows)} SRAM clocks pass exactly one clock gate of their own", path_faults)
    faulty = {fault.split(":")[0] for fault in tree_faults}
    clean = sum(1 for row in traced if row["name"] not in faulty)
    result("clock_tree", clean == len(rows) > 0,
           f"{clean} of {len(rows)} SRAM clocks reach {clock_port} through buffers and inverters only, "
           f"with an even number of inverters before and after the gate", tree_faults)

    # ENABLE PROOFS
    # The nets under proof get names of their own before the cells are
    # flattened into gates, since the netlist's names change in flattening.
    if not wanted("enable"):
        return
    for index, row in enumerate(traced):
        gate = row["gate"]
        roles = gate_cells[plain(gate.type)]
        pins = {"ce": (row["cell"], enable_pin), "enable": (gate, roles["enable"]),
                "test": (gate, roles.get("test"))}
        row["keys"] = []
        for role, (owner, pin) in pins.items():
            wire = module.addWire(ident(f"sram_gate_{role}_{index}"), 1)
            bit = pin_bit(owner, pin) if pin else None
            if pin and bit is None:
                raise CheckError(f"pin {pin} of {plain(owner.name)} is not connected")
            if bit:
                row["keys"].append(bit_key(bit))
            module.connect(ys.SigSpec(wire), ys.SigSpec(bit, 1) if bit else ys.SigSpec(ys.State.S0, 1))
        row["ce_net"] = net_label(nets, bit_key(pin_bit(row["cell"], enable_pin)))
        row["enable_net"] = net_label(nets, bit_key(pin_bit(gate, roles["enable"])))

    # CONES
    # Only the cones are flattened. A removed cell leaves its nets free, which
    # can only make a proof harder.
    keep = set()
    for row in traced:
        keep |= library_cone(design, nets, row["keys"])
    for cell in list(module.cells_.values()):
        if cell.name.str() not in keep:
            module.remove(cell)
    ys.run_pass(f"tee -q -a {log} flatten", design)
    flat = Nets(design, module, gate_output)

    # SAT
    faults = [f"{row['name']}: no clock gate to prove" for row in rows if "gate" not in row]
    for index, row in enumerate(traced):
        keys = [(f"\\sram_gate_{role}_{index}", 0) for role in ("ce", "enable", "test")]
        gates, stops = cone(flat, keys)
        row["cone"] = (len(gates), len(stops))
        row["proof"] = prove(design, module, index, gates, timeout, log)
        if row["proof"] != "proved":
            faults.append(f"{row['name']}: {row['proof']}, ce_in on {row['ce_net']}, "
                          f"ENA of {row['gate_name']} on {row['enable_net']}")

    # TABLE
    say(f"{'SRAM':<36} {'clock gate':<40} {'to SRAM':>7} {'from clk':>8} {'cone':>4} {'free':>4}  proof")
    for row in rows:
        if "gate" not in row:
            say(f"{row['name']:<36} {'-':<40} {'-':>7} {'-':>8} {'-':>4} {'-':>4}  not traced")
            continue
        say(f"{row['name']:<36} {row['gate_name']:<40} {len(row['to_macro']):>7} {len(row['from_port']):>8} "
            f"{row['cone'][0]:>4} {row['cone'][1]:>4}  {row['proof']}")
    proved = sum(1 for row in traced if row["proof"] == "proved")
    result("enable", proved == len(rows) and len(rows) > 0,
           f"ce_in implies ENA or SE of the SRAM's gate, proved for {proved} of {len(rows)} SRAMs", faults)


try:
    run()
except CheckError as error:
    say(f"FAIL {TITLE}: {error}")
    sys.exit(1)
finish()
