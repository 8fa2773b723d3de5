import argparse
import os
import re


def fail(message):
    raise SystemExit(f"branch window: {message}")


# SLACK BY ENDPOINT
# Sign-off's timing facts hold one line a timed endpoint: slack, delay kind,
# check, clock edge, slack in ns, endpoint and startpoint.
def endpoint_slacks(path, check):
    if not os.path.isfile(path):
        fail(f"no timing facts {path}")
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] != check:
                continue
            if len(fields) < 7:
                fail(f"{path}: short slack line {line.strip()}")
            slacks[fields[5]] = (float(fields[4]), fields[6])
    if not slacks:
        fail(f"{path} holds no {check} slack")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("run", help="a sign-off run's folder")
parser.add_argument("--mode", default="func")
parser.add_argument("--ports", default=r"^(bc_in_|res_out_ready|rst_n|slice_id)")
parser.add_argument("--rows", type=int, default=5)
arguments = parser.parse_args()

timing = os.path.join(arguments.run, "timing", arguments.mode)
setup = endpoint_slacks(os.path.join(timing, "SS", "sta.tsv"), "setup")
hold = endpoint_slacks(os.path.join(timing, "FF", "sta.tsv"), "hold")
ports = re.compile(arguments.ports)

# WINDOW
# Setup at SS and hold at FF on the same endpoint, for the endpoints that the
# branch's ports start.
windows = []
for endpoint, (setup_slack, start) in setup.items():
    if ports.match(start):
        if endpoint not in hold:
            fail(f"{endpoint} has setup but no hold slack")
        windows.append((setup_slack + hold[endpoint][0], setup_slack, hold[endpoint][0], endpoint, start))
if not windows:
    fail(f"no endpoint starts at a port matching {arguments.ports}")
windows.sort()
print(f"register branch, {arguments.mode}: {len(windows)} endpoints, narrowest windows (ps)")
print(f"{'window':>8} {'setup SS':>9} {'hold FF':>8}  endpoint (from)")
for window, setup_slack, hold_slack, endpoint, start in windows[:arguments.rows]:
    print(f"{window * 1e3:8.1f} {setup_slack * 1e3:9.1f} {hold_slack * 1e3:8.1f}  {endpoint} ({start})")
