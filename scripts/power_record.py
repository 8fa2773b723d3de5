import argparse
import glob
import json
import os
import re
import subprocess
import tomllib

WINDOWS = ("in", "out")
CLASS_FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "leakage_power_mw", "workload_ns")
# Class sums and the macros' own sum are held to this, in mW, against the report's total.
TOLERANCE_MW = 0.005


def fail(message):
    raise SystemExit(f"power record: {message}")


# SIGN-OFF REPORTS
def power_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path} has no power check")
    if check.get("status") != "pass":
        fail(f"{path}: power check is {check.get('status')}, not pass")
    values = {}
    for name in CLASS_FIGURES:
        entry = check.get("figures", {}).get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            fail(f"{path} has no figure {name}")
        values[name] = float(entry["value"])
    values["top"] = report.get("top", "")
    return values


def instance_rows(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"no instance table {path}")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected columns {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path}: short line {line.strip()}")
            rows.append((fields[0], fields[1], *(float(value) for value in fields[2:6])))
    if not rows:
        fail(f"{path} is empty")
    return rows


def activities(folder, pins):
    # Each wanted pin must be in the run's annotation, or the figure built on it would be zero.
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in pins:
                    found[name] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(pins) - set(found))
    if missing:
        fail(f"{path} has no activity for {missing[0]} ({len(missing)} pins missing)")
    return found


def macro_libraries(folder):
    libraries = {}
    for path in sorted(glob.glob(os.path.join(folder, "power", "macro*.lib"))):
        with open(path) as stream:
            text = stream.read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            fail(f"{path} has no cell")
        libraries[cell.group(1)] = (path, text)
    return libraries


# Energy of the clock pin per edge in pJ, from the Liberty that the power run read.
def clock_energy(path, text):
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r"voltage_unit\s*:\s*\"([\d.]+)V\"", text)
    if not load or not volts:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    scale = {"pf": 1.0, "ff": 1e-3}.get(load.group(2).lower())
    if scale is None:
        fail(f"{path}: capacitance unit {load.group(2)}")
    scale *= float(load.group(1)) * float(volts.group(1)) ** 2
    for pin in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[pin.end():pin.end() + 2000]
        if not re.match(r"[^}]*?\bclock\s*:\s*true", body, re.S):
            continue
        energies = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", body, re.S)
            if not table:
                fail(f"{path}: clock pin {pin.group(1)} has no {edge}")
            values = {float(value) for value in table.group(1).split(",")}
            if len(values) != 1:
                fail(f"{path}: {edge} of {pin.group(1)} depends on the slew")
            energies.append(values.pop() * scale)
        return pin.group(1), energies
    fail(f"{path} has no clock pin")


def read_config(path):
    if not os.path.isfile(path):
        fail(f"no configuration {path}")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        macro_mw.update(read_config(include))
    return macro_mw


# CLASSES
# Spare cells draw leakage, and the spare flops clock power on their clock
# pins, since every other input is tied.
def spare_classes(rows):
    spares = [row for row in rows if row[0].startswith("spare_")]
    if not spares:
        fail("no spare cell in the instance table")
    return {
        "spare_total": sum(row[5] for row in spares) * 1e3,
        "spare_leakage": sum(row[4] for row in spares) * 1e3,
        "spare_flop_internal": sum(row[2] for row in spares if row[1].startswith("SDF")) * 1e3,
        "spare_count": len(spares),
    }


def slice_classes(folder, macro_mw, enable_pin):
    figures = power_figures(folder)
    rows = instance_rows(folder)
    libraries = macro_libraries(folder)
    macros = [row for row in rows if row[1] in libraries]
    if not macros:
        fail(f"{folder}: no macro instance in the instance table")
    pins = {}
    for cell, (path, text) in libraries.items():
        pins[cell] = clock_energy(path, text)
    wanted = [f"{row[0]}.{pins[row[1]][0]}" for row in macros]
    if enable_pin:
        wanted += [f"{row[0]}.{enable_pin}" for row in macros]
    activity = activities(folder, wanted)

    specified = clock = leakage = liberty = gated = 0.0
    duties = {}
    for instance, cell, internal, switching, leak, total in macros:
        if cell not in macro_mw:
            fail(f"{instance}: {cell} has no macro_mw in the configuration")
        specified += macro_mw[cell]
        clock_pin, (rise, fall) = pins[cell]
        toggles = activity[f"{instance}.{clock_pin}"][0]
        # Half of the toggles are rising edges, half falling.
        own_clock = toggles / 2 * (rise + fall) * 1e-9
        if own_clock > internal * 1e3 * 1.001:
            fail(f"{instance}: clock pin {own_clock:.4f} mW over the internal power {internal * 1e3:.4f} mW")
        clock += own_clock
        leakage += leak * 1e3
        liberty += total * 1e3
        if enable_pin:
            duty = activity[f"{instance}.{enable_pin}"][1]
            duties[instance] = duty
            gated += own_clock * duty

    if abs(figures["macro_power_mw"] - specified - liberty) > TOLERANCE_MW:
        fail(f"{folder}: macro power {figures['macro_power_mw']:.4f} mW is not the specified {specified:.4f} mW "
             f"and the macros' Liberty {liberty:.4f} mW")
    cell_leakage = sum(row[4] for row in rows if row[1] not in libraries) * 1e3
    classes = {
        "specified": specified,
        "macro_clock": clock,
        "macro_leakage": leakage,
        "macro_other": liberty - clock - leakage,
        "clock_tree": figures["clock_power_mw"],
        "sequential": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
    }
    total = sum(classes.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{folder}: classes add up to {total:.4f} mW, the report says {figures['power_mw']:.4f} mW")
    classes["total"] = figures["power_mw"]
    classes["cell_leakage"] = cell_leakage
    classes["macro_count"] = len(macros)
    classes.update(spare_classes(rows))
    if enable_pin:
        classes["gated_clock"] = gated
        classes["duties"] = duties
    return classes, figures


def top_classes(folder, block, block_classes):
    figures = power_figures(folder)
    rows = instance_rows(folder)
    count = sum(1 for row in rows if row[1] == block)
    if count == 0:
        fail(f"{folder}: no instance of {block}")
    blocks = count * block_classes["total"]
    # The run counts every block at the figure that it was given, else at its own run's, else not at all.
    if abs(figures["macro_power_mw"] - blocks) > TOLERANCE_MW:
        fail(f"{folder}: macro power {figures['macro_power_mw']:.4f} mW, but {count} x {block} at "
             f"{block_classes['total']:.4f} mW is {blocks:.4f} mW")
    classes = {}
    for name in ("specified", "macro_clock", "macro_leakage", "macro_other", "clock_tree", "sequential",
                 "combinational", "cell_leakage", "gated_clock"):
        if name in block_classes:
            classes[f"block_{name}"] = count * block_classes[name]
    classes["top_clock_tree"] = figures["clock_power_mw"]
    classes["top_sequential"] = figures["sequential_power_mw"]
    classes["top_combinational"] = figures["combinational_power_mw"]
    total = blocks + classes["top_clock_tree"] + classes["top_sequential"] + classes["top_combinational"]
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{folder}: blocks and top cells add up to {total:.4f} mW, the report says {figures['power_mw']:.4f} mW")
    classes["total"] = figures["power_mw"]
    classes["block_count"] = count
    classes.update(spare_classes(rows))
    for name in ("spare_total", "spare_leakage", "spare_flop_internal"):
        classes[f"block_{name}"] = count * block_classes[name]
    classes["macro_count"] = count * block_classes["macro_count"]
    return classes, figures


# WINDOWS
def read_probe(path, out_slots, period_ns):
    if not os.path.isfile(path):
        fail(f"no probe log {path}")
    words, phases, passed = [], [], False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if line.startswith("POWER WORD ") and len(fields) == 8:
                words.append((float(fields[2]), int(fields[3]), int(fields[4])))
            elif line.startswith("POWER PHASE ") and len(fields) == 4:
                phases.append((float(fields[2]), int(fields[3])))
            elif line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        fail(f"{path}: the workload did not pass")
    samples = [(time, inside) for time, kind, inside in words if kind == 0]
    inside = [index for index, (_, flag) in enumerate(samples) if flag]
    if not inside:
        fail(f"{path}: no in-window sample")
    first, last = inside[0], inside[-1]
    if inside != list(range(first, last + 1)):
        fail(f"{path}: the in-window samples are not one stretch")
    if first < out_slots:
        fail(f"{path}: only {first} samples before the window, {out_slots} wanted")

    times = [time for time, _ in samples[first - out_slots:last + 2]]
    slot_ns = times[1] - times[0]
    for earlier, later in zip(times, times[1:]):
        if abs(later - earlier - slot_ns) > 0.001:
            fail(f"{path}: samples at {earlier} and {later} ns are not one slot ({slot_ns} ns) apart")

    # The stretches start and end half a period before a slot's word is taken, so every edge falls
    # inside one of them.
    in_from = samples[first][0] - period_ns / 2
    stretches = {
        "in": (in_from, in_from + (last - first + 1) * slot_ns, last - first + 1),
        "out": (in_from - out_slots * slot_ns, in_from, out_slots),
    }
    out_from, out_to, _ = stretches["out"]
    for time, kind, _ in words:
        if kind != 0 and out_from < time <= out_to:
            fail(f"{path}: a word of kind {kind} at {time} ns lies in the out-of-window stretch")
    before = [phase for time, phase in phases if time <= out_from]
    if not before or before[-1] != 1 or any(out_from < time <= out_to for time, _ in phases):
        fail(f"{path}: the search is not in its accumulate phase over the out-of-window stretch")
    return stretches, slot_ns


def write_config(path, include, window, block=None, block_mw=None):
    start, end, _ = window
    lines = ["# generated by scripts/power_record.py (make power-record); do not edit",
             f'include = "{include}"', "", "[power]", f"from_ns = {start:.3f}", f"to_ns = {end:.3f}"]
    if block:
        lines.append(f"macro_mw.{block} = {block_mw!r}")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run_window(config, folder, jobs, log):
    if subprocess.run(["signoff", "validate", config], stdout=subprocess.DEVNULL).returncode != 0:
        fail(f"{config} is not a valid configuration")
    with open(log, "w") as stream:
        status = subprocess.run(["signoff", "run", config, "--only", "power", "-j", str(jobs), "--out", folder],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"power run of {config} ended with {status}, see {log}")


def check_window(figures, window, folder):
    # The counted stretch is read back from the activity run's own command line.
    start, end, _ = window
    path = os.path.join(folder, "activity", "run.log.cmd")
    if not os.path.isfile(path):
        fail(f"no activity command {path}")
    with open(path) as stream:
        command = stream.read()
    counted = [re.search(rf"\+so_{edge}_ns=(\S+)", command) for edge in ("from", "to")]
    if not all(counted):
        fail(f"{path}: the activity run has no window")
    if abs(float(counted[0].group(1)) - start) > 0.001 or abs(float(counted[1].group(1)) - end) > 0.001:
        fail(f"{path}: activity counted from {counted[0].group(1)} to {counted[1].group(1)} ns, "
             f"not {start:.3f} to {end:.3f} ns")
    if abs(figures["workload_ns"] - (end - start)) > 0.01:
        fail(f"{folder}: workload_ns {figures['workload_ns']} is not the window of {end - start:.3f} ns")


def check_whole(folder):
    # The power check notes a counted window; the sign-off's fault copies leave out the activity's command.
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as stream:
        checks = json.load(stream).get("checks", {})
    if "power" not in checks:
        fail(f"{path} has no power check")
    if any(note.startswith("activity is counted from") for note in checks["power"].get("notes", [])):
        fail(f"{path}: the whole run's activity was counted over a window")


# TABLE
# Spare leakage is a few nanowatts a cell, so small figures keep their digits.
def number(value):
    if value != 0 and abs(value) < 0.01:
        return f"{value:.5f}"
    return f"{value:,.2f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


SLICE_ROWS = [
    ("specified", "Specified macro power (macro_mw)"),
    ("macro_clock", "Macro clock pins (Liberty)"),
    ("macro_leakage", "Macro leakage (Liberty)"),
    ("macro_other", "Macro data and control pins (Liberty)"),
    ("clock_tree", "Clock tree"),
    ("sequential", "Sequential"),
    ("combinational", "Combinational"),
    ("total", "Total"),
    ("cell_leakage", "Standard-cell leakage, within the three rows above"),
    ("spare_total", "Spare cells, within the rows above"),
    ("spare_leakage", "Spare cells, leakage"),
    ("spare_flop_internal", "Spare flops, internal (clock pins)"),
]
TOP_ROWS = [(f"block_{key}", f"Slices, {label[0].lower()}{label[1:]}") for key, label in SLICE_ROWS[:7]] + [
    ("top_clock_tree", "Top, clock tree"),
    ("top_sequential", "Top, sequential"),
    ("top_combinational", "Top, combinational"),
    ("total", "Total"),
    ("block_cell_leakage", "Slices, standard-cell leakage, within their rows above"),
    ("block_spare_total", "Slices, spare cells, within their rows above"),
    ("spare_total", "Top, spare cells, within the top's rows above"),
    ("spare_leakage", "Top, spare cells, leakage"),
    ("spare_flop_internal", "Top, spare flops, internal (clock pins)"),
]
ESTIMATE_ROWS = [
    ("gated_clock", "Macro clock pins at the chip-enable rate (estimate)"),
    ("gated_total", "Total with the macro clocks gated (estimate)"),
]


def main():
    parser = argparse.ArgumentParser(prog="power_record.py")
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--whole", required=True, help="folder of the level's sign-off run")
    parser.add_argument("--whole-run", required=True, help="name of that run, for the table")
    parser.add_argument("--table", required=True)
    parser.add_argument("--whole-only", action="store_true", help="classes of the whole run alone, no window")
    parser.add_argument("--figures-only", action="store_true", help="check the whole run's figures alone")
    parser.add_argument("--probe")
    parser.add_argument("--run", help="tag of the window runs")
    parser.add_argument("--out", help="folder of the generated configurations")
    parser.add_argument("--signoff-dir", help="folder of the window runs")
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("--out-slots", type=int)
    parser.add_argument("--positions", type=int)
    parser.add_argument("--period-samples", type=int)
    parser.add_argument("--block", help="the hardened block of the top")
    parser.add_argument("--block-config")
    parser.add_argument("--block-whole")
    parser.add_argument("--enable-pin", help="chip enable of the macros, for the estimate with gated clocks")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep a window run that has a report")
    options = parser.parse_args()

    top = options.level == "top"
    if top and not (options.block and options.block_config and options.block_whole):
        fail("the top needs --block, --block-config and --block-whole")
    if not options.whole_only:
        for name in ("probe", "run", "out", "signoff_dir", "period_ns", "out_slots", "positions", "period_samples"):
            if getattr(options, name) is None:
                fail(f"--{name.replace('_', '-')} is needed for the windows")
    macro_mw = read_config(options.block_config if top else options.config)
    prefix = "block_" if top else ""

    def classes(folder, block_classes=None):
        if top:
            return top_classes(folder, options.block, block_classes)
        return slice_classes(folder, macro_mw, options.enable_pin)

    columns = {}
    check_whole(options.whole)
    if options.figures_only:
        figures = power_figures(options.whole)
        print(f"power record {options.whole}: {len(figures) - 1} figures, {figures['power_mw']:.3f} mW")
        return
    block_whole = None
    if top:
        check_whole(options.block_whole)
        block_whole, _ = slice_classes(options.block_whole, macro_mw, options.enable_pin)
    columns["whole"], whole = classes(options.whole, block_whole)
    shown = ["whole"]
    header = ["Class (mW)", f"Whole run ({options.whole_run})"]
    notes = [f"Workload {whole['workload_ns']:,.1f} ns."]
    inputs = [options.config, os.path.join(options.whole, "report.json")]

    # Each window of the top runs after the slice's run of the same window, and counts every slice at
    # that run's figure.
    if not options.whole_only:
        stretches, slot_ns = read_probe(options.probe, options.out_slots, options.period_ns)
        runs = {window: f"{options.level}-{options.run}-{window}" for window in WINDOWS}
        for window in WINDOWS:
            folder = os.path.join(options.signoff_dir, runs[window])
            config = os.path.join(options.out, f"{runs[window]}.toml")
            block_classes = None
            if top:
                block_folder = os.path.join(options.signoff_dir, f"slice-{options.run}-{window}")
                block_classes, block_figures = slice_classes(block_folder, macro_mw, options.enable_pin)
                check_window(block_figures, stretches[window], block_folder)
                write_config(config, options.config, stretches[window], options.block, block_classes["total"])
            else:
                write_config(config, options.config, stretches[window])
            if not (options.reuse and os.path.isfile(os.path.join(folder, "report.json"))):
                run_window(config, folder, options.jobs, os.path.join(options.out, f"{runs[window]}.log"))
            columns[window], figures = classes(folder, block_classes)
            check_window(figures, stretches[window], folder)
            inputs.append(os.path.join(folder, "report.json"))

        weights = {"in": options.positions / options.period_samples}
        weights["out"] = 1 - weights["in"]
        keys = [key for key, value in columns["whole"].items() if isinstance(value, float)]
        columns["search"] = {key: sum(weights[w] * columns[w][key] for w in WINDOWS) for key in keys}
        shown += ["in", "out", "search"]
        header += [f"In window ({runs['in']})", f"Out of window ({runs['out']})", "Search"]
        in_from, in_to, in_slots = stretches["in"]
        out_from, out_to, out_slots = stretches["out"]
        notes = [f"Workload {whole['workload_ns']:,.1f} ns, slot {slot_ns:.3f} ns. In window: {in_slots} slots "
                 f"from {in_from:,.3f} to {in_to:,.3f} ns. Out of window: {out_slots} slots from {out_from:,.3f} "
                 f"to {out_to:,.3f} ns. Search: {options.positions:,} of {options.period_samples:,} slots in the "
                 f"window, weights {weights['in']:.6f} and {weights['out']:.6f}."]
        inputs.insert(0, options.probe)

    names = list(TOP_ROWS if top else SLICE_ROWS)
    if options.enable_pin:
        for column in columns.values():
            column["gated_total"] = column["total"] - column[prefix + "macro_clock"] + column[prefix + "gated_clock"]
        names += [(prefix + key, f"Slices, {label[0].lower()}{label[1:]}") if top and key == "gated_clock" else (key, label)
                  for key, label in ESTIMATE_ROWS]

    lines = [f".. Written by scripts/power_record.py (make power-record) from {', '.join(inputs)}.", ""]
    rows = [[label] + [number(columns[column][key]) for column in shown] for key, label in names]
    lines += list_table(header, rows)
    lines += [""] + notes
    if options.enable_pin and not top:
        duty_header = ["Macro, chip enable high (%)"] + header[1:]
        rows = []
        for instance, duty in columns["whole"]["duties"].items():
            values = [columns[column]["duties"][instance] for column in shown if column != "search"]
            if "search" in shown:
                values.append(weights["in"] * values[1] + weights["out"] * values[2])
            rows.append([f"``{instance}``"] + [f"{100 * value:.3f}" for value in values])
        lines += [""] + list_table(duty_header, rows)
    os.makedirs(os.path.dirname(options.table) or ".", exist_ok=True)
    with open(options.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    design = whole["top"]
    print(f"power record {design}: " + ", ".join(f"{column} {columns[column]['total']:.3f} mW" for column in shown))
    if options.enable_pin:
        print(f"power record {design}, macro clocks gated (estimate): "
              + ", ".join(f"{column} {columns[column]['gated_total']:.3f} mW" for column in shown))
    print(f"power record {design}: table in {options.table}")


main()
