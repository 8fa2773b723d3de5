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
    ("port budgets", "{d}_budgets.txt"),
]


def read_result(path):
    # A missing file or field ends the run, so no figure is ever taken as zero.
    fields = {}
    with open(path) as result:
        for line in result:
            key, _, value = line.rstrip("\n").partition(" ")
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
    "of the slice, as the chip will read it. Every loaded net was annotated in every session.", width=108)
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

Views
-----

{table(["Level", "View", "File", "Bytes"], view_rows)}

Not checked
-----------

- The shift mode's SDC, the typical corner and the top's own LEF and Liberty were written but not read
  back. The top's LEF was held to its pin edge, pin layer and supply pins by ``scripts/check_handoff_lef.tcl``.
- The GDS files are copies of the final streams and were not compared with the LEF views.
- The layout will be rebuilt on a changed power grid. ``make handoff-readback HANDOFF_RUN=<run>`` writes
  the views and this record again.
"""

with open(record, "w") as output:
    output.write(text)
print(f"handoff record: {record} ({run}, {commit}{', uncommitted changes' if dirty else ''})")
