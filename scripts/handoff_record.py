import os
import subprocess
import sys
import textwrap

run, handoff, record = sys.argv[1:4]
readback = os.path.join(handoff, "readback")

LEVELS = ["srch_slice", "srch_top"]
CORNERS = [("slow", "setup", "SS"), ("fast", "hold", "FF")]
VIEWS = [
    ("GDS", "{d}.gds"),
    ("LEF abstract", "{d}.lef"),
    ("Liberty, slow", "{d}_slow.lib"),
    ("Liberty, typical", "{d}_typical.lib"),
    ("Liberty, fast", "{d}_fast.lib"),
    ("netlist", "{d}.v"),
    ("SPEF, nominal RC", "{d}_nominal.spef"),
    ("SDC, func", "{d}_func.sdc"),
    ("SDC, shift", "{d}_shift.sdc"),
    ("SDC, crossing bounds", "{d}_bounds.sdc"),
    ("port budgets", "{d}_budgets.txt"),
]
BOUNDS = [
    ("register_main_to_control", "register port, ``clk`` to ``ctl_clk``", "setup (max delay)"),
    ("register_control_to_main", "register port, ``ctl_clk`` to ``clk``", "setup (max delay)"),
    ("reset_main", "``rst_n``", "setup (max delay)"),
    ("reset_control", "``ctl_rst_n``", "setup (max delay)"),
    ("scan_enable_main", "``scan_en`` into ``clk``", "hold"),
    ("scan_enable_control", "``scan_en`` into ``ctl_clk``", "hold (cut)"),
]


def read_result(path):
    # A missing file or field ends the run, so no figure is ever taken as zero.
    fields = {"bound": {}}
    with open(path) as result:
        for line in result:
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "bound":
                name, _, before, after = value.split()
                fields["bound"][name] = (before, after)
            else:
                fields[key] = value
    for key in ("design", "corner", "check", "readback_ps", "signoff_ps", "endpoint", "startpoint"):
        if key not in fields:
            raise SystemExit(f"handoff record: {path} has no {key}")
    return fields


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def slack(value):
    return "no path" if value == "none" else f"{float(value):+,.1f}"


commit = git("rev-parse", "--short", "HEAD")
dirty = git("status", "--porcelain", "--untracked-files=no") != ""

figure_rows = []
largest = 0.0
for design in LEVELS:
    for corner, check, _ in CORNERS:
        own = read_result(os.path.join(readback, f"{design}_{corner}.txt"))
        theirs = read_result(os.path.join(readback, f"{design}_{corner}_signoff_rc.txt"))
        readback_ps = float(own["readback_ps"])
        signoff_ps = float(own["signoff_ps"])
        largest = max(largest, abs(readback_ps - signoff_ps))
        figure_rows.append([
            f"``{design}``",
            corner,
            check,
            f"{readback_ps:+.1f}",
            f"{float(theirs['readback_ps']):+.1f}",
            f"{signoff_ps:+.1f}",
            f"{readback_ps - signoff_ps:+.1f}",
            f"``{own['endpoint']}``",
        ])

# CROSSING BOUNDS
sessions = [
    ("netlist, hand-off SPEF", "{c}"),
    ("netlist, sign-off parasitics", "{c}_signoff_rc"),
    ("Liberty and LEF", "{c}_liberty"),
]
worst_rows = []
bound_cells = {}
for corner, check, _ in CORNERS:
    for label, pattern in sessions:
        result = read_result(os.path.join(readback, "srch_top_" + pattern.format(c=corner) + ".txt"))
        if "bounds_ps" not in result or not result["bound"]:
            raise SystemExit(f"handoff record: the {label} session at {corner} read no crossing bounds")
        worst_rows.append([label, corner, check, slack(result["readback_ps"]), slack(result["bounds_ps"]),
                           f"``{result['endpoint']}``"])
        for name, (before, after) in result["bound"].items():
            bound_cells.setdefault(name, {})[label] = (before, after)

bound_rows = []
for name, bound, check in BOUNDS:
    cells = bound_cells.get(name)
    if cells is None:
        raise SystemExit(f"handoff record: no session read the bound {name}")
    before, after = cells["Liberty and LEF"]
    bound_rows.append([bound, check, slack(cells["netlist, hand-off SPEF"][1]),
                       slack(cells["netlist, sign-off parasitics"][1]), slack(before), slack(after)])

liberty = {name: cells["Liberty and LEF"][0] for name, cells in bound_cells.items()}
untimed = [bound for name, bound, _ in BOUNDS if name.startswith("reset") and liberty[name] == "none"]
crossing = liberty["scan_enable_control"]
without_text = textwrap.fill(
    (f"Without the file the view leaves {' and '.join(untimed)} untimed. " if untimed
     else "Without the file the view times both resets. ")
    + ("It times the arc of ``scan_en`` into ``ctl_clk`` as an ordinary crossing, which sign-off cuts, at "
       f"{slack(crossing)} ps. " if crossing != "none" else "It has no arc of ``scan_en`` into ``ctl_clk``. ")
    + "Where the view and the netlist differ on a bound, the view's arc holds the top's clock tree as one "
    "insertion delay, and the view counts port delays from its clock pin, while a reset bound ignores clock "
    "latency. The netlist's figures are the ones that sign-off's constraints give.",
    width=108)

with open(os.path.join(readback, "planted_fault.log")) as log:
    refused = [line.strip() for line in log if "crossing bounds FAIL" in line]
if not refused:
    raise SystemExit("handoff record: the planted fault left no refusal in planted_fault.log")
refusal = refused[0].split("readback: ", 1)[1]

view_rows = []
for design in LEVELS:
    for view, pattern in VIEWS:
        name = pattern.format(d=design)
        path = os.path.join(handoff, design, name)
        if not os.path.exists(path):
            continue
        view_rows.append([f"``{design}``", view, f"``{name}``", f"{os.path.getsize(path):,}"])

tree = "The working tree had uncommitted changes." if dirty else "The working tree was clean."
intro = textwrap.fill(
    f"Run {run} was made from commit {commit}. {tree} It read the hand-off views of both levels from "
    f"``{handoff}`` as an integrator reads them, in a fresh OpenROAD session for each level and corner. "
    "Each session read the technology and cell LEF, the Liberty of its corner, the level's final netlist, "
    "its SPEF and its functional SDC. The top was read with the slice's hand-off LEF and Liberty in place "
    "of the slice, as the chip will read it. Every loaded net was annotated in every session. The top was "
    "also read on its own LEF and Liberty, with and without its crossing bounds.", width=108)
text = f""".. Written by scripts/handoff_record.py (make handoff-readback) from {readback}.

Hand-off read-back, run {run}
{'=' * len(f"Hand-off read-back, run {run}")}

{intro}

The figures beside the read-back are those of each level's last full sign-off run
(``build/signoff/<level>/report.json``, figures ``setup_slack_func_SS_ns`` and ``hold_slack_func_FF_ns``),
not a fresh timing report of the final database. Each session ran a second time with sign-off's own
parasitics of that corner in place of the hand-off SPEF. The difference column is the read-back's less
sign-off's, and the endpoint is that of the read-back on the hand-off SPEF.

{table(["Level", "Corner", "Check", "Read back (ps)", "On sign-off's parasitics (ps)", "Sign-off (ps)",
        "Difference (ps)", "Worst endpoint"], figure_rows)}

The largest difference is {largest:.1f} ps. The views cannot match sign-off to the picosecond, for
reasons that they carry by design:

- The SPEF is the flow's extraction of the final database with the kit's rules. Sign-off extracts the
  database again with its own via resistances. The read-back on sign-off's parasitics shows this share.
- The SDC of each mode counts the port budgets from one register chosen for all three corners at once,
  so that one file serves every corner. Sign-off chooses the register nearest the mean arrival at each
  corner on its own. What remains between the read-back on sign-off's parasitics and sign-off is this
  share, on port paths only.
- The slice's timing rests on the SRAMs' typical-only models with a 10% derate, and the top's on the
  slice's Liberty, so the figures of both levels are estimates.

The layout tool was tried first, in run handoff-r1, and read the slice's views at -13.2 ps of setup at slow,
on the result link from ``res_in_data[38]`` to ``res_out_data[102]``, which OpenROAD reads at +19.1 ps on the
same files. The tool takes the reference pin's clock arrival late at the launch and early at the capture
of a port-to-port path and gives no reconvergence credit for it. The read-back therefore runs in OpenROAD.

Crossing bounds
---------------

The top's Liberty view carries no exception that names an end clock. ``srch_top_bounds.sdc`` gives the
bounds of the register port's handshake, of the resets and of ``scan_en`` on the top's own ports and
clocks, taken from its SDC as written (FOLIGNO-SRCH integration notes, section "Crossing bounds"). The
netlist sessions read the file after the functional SDC, which already holds every bound but that of
``scan_en``, and their worst path must stay where it was. ``scan_en`` is held at 0 there, so its rows are
read with that case analysis lifted. The Liberty sessions place the top's Liberty cell in a wrapper with
the top's port names, take the clocks, port delays and loads of the functional SDC without its exceptions
and case analysis, and read every bound before and after the file. Their port delays count from the clock
pins, because the reference register lies inside the view.

{table(["View", "Corner", "Check", "Without bounds (ps)", "With bounds (ps)", "Worst endpoint"], worst_rows)}

Each bound's worst slack follows, setup at slow and hold at fast. A cut bound must leave no path once the
file is read, and every other bound must time a path in the netlist, and in the view wherever the view has
an arc for it. The register port's crossing lies inside the view, which has no arc for it.

{table(["Bound", "Check", "Netlist, hand-off SPEF (ps)", "Netlist, sign-off parasitics (ps)",
        "Liberty, without bounds (ps)", "Liberty, with bounds (ps)"], bound_rows)}

{without_text}

The planted fault, the bounds file without its reset lines, was refused with this message::

    {refusal}

Views
-----

{table(["Level", "View", "File", "Bytes"], view_rows)}

Not checked
-----------

- The shift mode's SDC and the typical corner were written but not read back, and the top's own LEF and
  Liberty only in the wrapper. The top's LEF was held to its pin edge, pin layer and supply pins by
  ``scripts/check_handoff_lef.tcl``.
- The GDS files are copies of the final streams and were not compared with the LEF views.
- The layout will be rebuilt on a changed power grid. ``make handoff-readback HANDOFF_RUN=<run>`` writes
  the views and this record again.
"""

with open(record, "w") as output:
    output.write(text)
print(f"handoff record: {record} ({run}, {commit}{', uncommitted changes' if dirty else ''})")
