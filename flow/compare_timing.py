#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = ("setup", "hold")


def fail(message):
    sys.exit(f"compare_timing: {message}")


# FLOW FIGURES
# The one-corner sessions of the layout-timing stage, and the finish stage's summary, which times
# both corners in one session.
def one_corner(folder):
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"{mode}_{corner}.rpt"
            if not path.is_file():
                fail(f"{path} is missing")
            for line in path.read_text().splitlines():
                match = re.fullmatch(r"(setup|hold) (-?\d+\.\d+)", line.strip())
                if not match:
                    fail(f"cannot read '{line}' in {path}")
                slacks[(mode, corner, match[1])] = float(match[2])
    return slacks


def two_corner(summary):
    path = Path(summary)
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(shift_)?(slow|fast)\s+(setup|hold)\s+worst\s+(-?\d+\.\d+) ns", line)
        if match:
            mode = "shift" if match[1] else "func"
            slacks[(mode, match[2], match[3])] = float(match[4])
    return slacks


# SIGN-OFF FIGURES
def signoff(report):
    path = Path(report)
    if not path.is_file():
        fail(f"{path} is missing")
    items = json.loads(path.read_text()).get("checks", {}).get("slack", {}).get("items", [])
    slacks = {}
    for item in items:
        check, mode, corner_name = (item.get("name", "").split("/") + ["", "", ""])[:3]
        corner = next((short for short, name in CORNERS.items() if name == corner_name), None)
        if check in CHECKS and mode in MODES and corner:
            match = re.match(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", item.get("text", ""))
            if not match:
                fail(f"cannot read the slack of {item.get('name')} in {path}")
            slacks[(mode, corner, check)] = float(match[1])
    return slacks


parser = argparse.ArgumentParser(description="Compare the flow's routed slacks with the sign-off's.")
parser.add_argument("--timing", required=True, help="folder of the one-corner timing sessions")
parser.add_argument("--summary", required=True, help="the finish stage's two-corner summary")
parser.add_argument("--signoff", required=True, help="report.json of a sign-off run")
parser.add_argument("--bound", type=float, default=0.050, help="ns")
args = parser.parse_args()

flow = one_corner(args.timing)
stage = two_corner(args.summary)
reference = signoff(args.signoff)
keys = [(mode, corner, check) for mode in MODES for corner in CORNERS for check in CHECKS]
missing = [key for key in keys if key not in reference or key not in stage]
if missing:
    fail(f"no figure for {', '.join('/'.join(key) for key in missing)}")

rows = []
worst = 0.0
for key in keys:
    gap = flow[key] - reference[key]
    worst = max(worst, abs(gap))
    rows.append((*key, reference[key], flow[key], gap, stage[key], stage[key] - reference[key]))

print(f"Routed slack of the flow against the sign-off ({args.signoff}), in ns.")
print()
rule = "===== ====== ===== ======== ========== ====== ========== ======"
print(rule)
print("Mode  Corner Check Sign-off One-corner Gap    Two-corner Gap")
print(rule)
for mode, corner, check, reference_slack, flow_slack, gap, stage_slack, stage_gap in rows:
    print(f"{mode:<5} {corner:<6} {check:<5} {reference_slack:<8.3f} {flow_slack:<10.3f} {gap:<+6.3f} "
          f"{stage_slack:<10.3f} {stage_gap:+.3f}")
print(rule)
print()
verdict = "within" if worst <= args.bound else "beyond"
print(f"The one-corner sessions lie {verdict} {args.bound:.3f} ns of the sign-off (largest gap {worst:.3f} ns).")
sys.exit(0 if worst <= args.bound else 1)
