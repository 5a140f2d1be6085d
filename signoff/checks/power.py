#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shlex
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import CheckError, main, need, run, write_netlist

WINDOWS = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
MIN_ANNOTATED = 0.95

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="gate-level simulator command, with {top} for the top")
parser.add_argument("--rtl-simulator", required=True, help="RTL simulator command, with {top} for the top")
parser.add_argument("--pnr", required=True, help="place-and-route command that runs a Tcl script")
parser.add_argument("--activity", required=True, help="Tcl file with read_window_activity")
parser.add_argument("--layout", required=True)
parser.add_argument("--spef", default="", help="extracted parasitics of the layout, else placement estimates")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--models", nargs="*", default=[], help="kit cell and SRAM models")
parser.add_argument("--design", default="design.json")
parser.add_argument("--limit-pct", type=float, required=True, help="idle over full-load standard-cell power")
parser.add_argument("--work", default="build/checks/power")
parser.add_argument("--simulated", nargs=4, metavar=("LOAD_LOG", "LOAD_VCD", "IDLE_LOG", "IDLE_VCD"),
                    help="measure these gate-level runs")
parser.add_argument("--timeout", type=int, default=5400)
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
workload = next(run for run in bench["plusargs"] if "workload" in run)
period = design["clocks"][0]["period_ns"]
plusargs = shlex.split(workload) + [f"+period_ns={period}"]


def figures(log):
    found = dict(re.findall(r"^FIGURE (\w+) (-?[\d.]+)$", log, re.M))
    missing = [name for name in WINDOWS if name not in found]
    if missing:
        raise CheckError(f"the workload printed no {', '.join(missing)}")
    windows = {name: float(found[name]) for name in WINDOWS}
    if not windows["load_start_ns"] < windows["load_end_ns"] or not windows["idle_start_ns"] < windows["idle_end_ns"]:
        raise CheckError(f"a window ends before it starts: {windows}")
    return windows


# The simulator may add its own warnings after the bench's verdict.
def passed_bench(log, what):
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"^(BENCH FAIL|ERROR|FATAL)", log, re.M | re.I):
        raise CheckError(f"the {what} workload run did not pass")


# Each window is dumped by a run of its own, so that the reader takes a small file for the idle
# window and the memory of one large file for the load.
def simulate(work):
    sources = [*args.models, *design["files"], *bench["files"]]
    for path in sources:
        need(path, "source")
    code, log = run(shlex.split(args.rtl_simulator.format(top=bench["top"])) + sources + plusargs,
                    work / "rtl.log", args.timeout)
    if code != 0:
        raise CheckError(f"the RTL workload run exited {code}, log in {work}/rtl.log")
    passed_bench(log, "RTL")
    windows = figures(log)

    netlist = write_netlist(args.pnr, args.layout, work)
    package = [path for path in design["files"] if path.endswith("_pkg.sv")]
    command = shlex.split(args.simulator.format(top=bench["top"])) + ["--top", "power_dump"]
    command += [*args.models, *package, str(netlist), *bench["files"], "signoff/checks/power_dump.sv"] + plusargs

    def dump(name):
        vcd = work / f"{name}.vcd"
        vcd.unlink(missing_ok=True)
        span = [f"+dump={vcd}", f"+dump_from_ns={windows[name + '_start_ns']}",
                f"+dump_to_ns={windows[name + '_end_ns'] + period}"]
        code, _ = run(command + span, work / f"{name}_gate.log", args.timeout)
        if code != 0:
            raise CheckError(f"the gate-level workload run for the {name} window exited {code}, log in {work}")
        return work / f"{name}_gate.log", vcd

    with ThreadPoolExecutor(2) as pool:
        runs = {name: pool.submit(dump, name) for name in ("load", "idle")}
        return {name: job.result() for name, job in runs.items()}


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def timescale_ps(vcd):
    with open(vcd) as dump:
        header = dump.read(4096)
    match = re.search(r"\$timescale\s+(\d+)\s*(ps|ns|fs)\s+\$end", header)
    if match is None:
        raise CheckError(f"{vcd} has no timescale in its header")
    return int(match[1]) * {"fs": 0.001, "ps": 1, "ns": 1000}[match[2]]


def measure(name, vcd, start_ns, end_ns, step_ps, work):
    report = work / f"{name}.json"
    report.unlink(missing_ok=True)
    environment = {"CHECK_LAYOUT": args.layout, "CHECK_SPEF": args.spef, "CHECK_SDC": args.sdc,
                   "CHECK_ACTIVITY_TCL": args.activity, "CHECK_VCD": str(vcd), "CHECK_SCOPE": f"{bench['top']}/dut",
                   "CHECK_BEGIN": str(round(start_ns * 1000 / step_ps)), "CHECK_END": str(round(end_ns * 1000 / step_ps)),
                   "CHECK_REPORT": str(report)}
    command = ["env", *[f"{key}={value}" for key, value in environment.items()], *shlex.split(args.pnr),
               "signoff/checks/power.tcl"]
    code, log = run(command, work / f"{name}.log", args.timeout)
    pins = re.search(r"^POWER pins (\d+) annotated (\d+)$", log, re.M)
    if code != 0 or pins is None or not report.is_file():
        raise CheckError(f"the {name} power report failed (exit {code}), log in {work}/{name}.log")
    share = int(pins[2]) / max(int(pins[1]), 1)
    if share < MIN_ANNOTATED:
        raise CheckError(f"the dump gives the activity of {100 * share:.1f}% of the pins in the {name} window")
    source = re.search(r"^POWER parasitics (.+)$", log, re.M)
    groups = json.loads(report.read_text())
    cells = groups["Total"]["total"] - groups["Macro"]["total"]
    return cells, groups["Macro"]["total"], source[1] if source else "unknown"


def window(name, log_file, vcd, layout_hash, work):
    log = need(log_file, "gate-level log").read_text(errors="replace")
    passed_bench(log, "gate-level")
    start, end = figures(log)[f"{name}_start_ns"], figures(log)[f"{name}_end_ns"]
    dumped = [float(value) for value in re.findall(r"^POWER_DUMP (?:from|to) ([\d.]+) ns$", log, re.M)]
    if len(dumped) != 2:
        raise CheckError(f"the gate-level run did not dump its span, log in {log_file}")
    if start < dumped[0] or end > dumped[1]:
        raise CheckError(f"the {name} window {start} to {end} ns leaves the dumped span {dumped[0]} to {dumped[1]} ns")
    need(vcd, "dump")
    return measure(name, vcd, start, end, timescale_ps(vcd), work)


def check():
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    need(args.layout, "layout")
    layout_hash = None
    if args.simulated:
        runs = {"load": tuple(map(Path, args.simulated[:2])), "idle": tuple(map(Path, args.simulated[2:]))}
    else:
        layout_hash = digest(args.layout)
        runs = simulate(work)

    with ThreadPoolExecutor(2) as pool:
        jobs = {name: pool.submit(window, name, *runs[name], layout_hash, work) for name in runs}
        (load, load_macros, source), (idle, idle_macros, _) = jobs["load"].result(), jobs["idle"].result()
    if layout_hash is not None and digest(args.layout) != layout_hash:
        raise CheckError(f"{args.layout} changed while the check ran")

    ratio = 100 * idle / load
    if source != "extracted":
        source = f"{source}, an estimate"
    figure = (f"idle {1000 * idle:.3f} mW is {ratio:.1f}% of full load {1000 * load:.3f} mW, limit {args.limit_pct:g}% "
              f"(standard cells of {Path(args.layout).name} at typical, {source} parasitics; SRAMs {1000 * load_macros:.3f} and {1000 * idle_macros:.3f} mW "
              "left out)")
    return ratio <= args.limit_pct, figure


main("idle_power", check)
