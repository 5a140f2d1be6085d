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
TYPICAL = {"typ_1p20V_25C": "typ_1p20V_25C"}    # standard-cell view: SRAM view
RECORD = "simulated.json"


def add_workload_options(parser):
    parser.add_argument("--simulator", required=True, help="gate-level simulator command, with {top} for the top")
    parser.add_argument("--rtl-simulator", required=True, help="RTL simulator command, with {top} for the top")
    parser.add_argument("--pnr", required=True, help="place-and-route command that runs a Tcl script")
    parser.add_argument("--activity", required=True, help="Tcl file with read_window_activity")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics of the layout, else placement estimates")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell and SRAM models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--timeout", type=int, default=5400)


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


class Workload:
    def __init__(self, args):
        self.args = args
        self.design = json.load(open(args.design))
        self.bench = self.design["bench"]
        workload = next(run for run in self.bench["plusargs"] if "workload" in run)
        self.period = self.design["clocks"][0]["period_ns"]
        self.plusargs = shlex.split(workload) + [f"+period_ns={self.period}"]

    def sources(self):
        return [*self.args.models, *self.design["files"], *self.bench["files"]]

    def gate_command(self, netlist):
        package = [path for path in self.design["files"] if path.endswith("_pkg.sv")]
        command = shlex.split(self.args.simulator.format(top=self.bench["top"])) + ["--top", "power_dump"]
        return command + [*self.args.models, *package, str(netlist), *self.bench["files"],
                          "signoff/checks/power_dump.sv"] + self.plusargs

    # Everything the two gate-level runs depend on, so that a later reader can tell whether they still hold.
    def simulation_inputs(self, layout_hash, work):
        files = [*self.sources(), "signoff/checks/power_dump.sv", "signoff/checks/write_netlist.tcl"]
        for folder in self.bench.get("data", []):
            files += sorted(str(path) for path in Path(folder).rglob("*") if path.is_file())
        return {"layout": layout_hash, "pnr": self.args.pnr, "rtl_simulator": self.args.rtl_simulator,
                "gate_command": self.gate_command(Path(work) / "netlist.v"),
                "files": {path: digest(need(path, "source")) for path in files}}

    # Each window is dumped by a run of its own, so that the reader takes a small file for the idle
    # window and the memory of one large file for the load.
    def simulate(self, work, layout_hash):
        record = work / RECORD
        record.unlink(missing_ok=True)
        for path in self.sources():
            need(path, "source")
        command = shlex.split(self.args.rtl_simulator.format(top=self.bench["top"])) + self.sources() + self.plusargs
        code, log = run(command, work / "rtl.log", self.args.timeout)
        if code != 0:
            raise CheckError(f"the RTL workload run exited {code}, log in {work}/rtl.log")
        passed_bench(log, "RTL")
        windows = figures(log)

        command = self.gate_command(write_netlist(self.args.pnr, self.args.layout, work))

        def dump(name):
            vcd = work / f"{name}.vcd"
            vcd.unlink(missing_ok=True)
            span = [f"+dump={vcd}", f"+dump_from_ns={windows[name + '_start_ns']}",
                    f"+dump_to_ns={windows[name + '_end_ns'] + self.period}"]
            code, _ = run(command + span, work / f"{name}_gate.log", self.args.timeout)
            if code != 0:
                raise CheckError(f"the gate-level workload run for the {name} window exited {code}, log in {work}")
            return work / f"{name}_gate.log", vcd

        with ThreadPoolExecutor(2) as pool:
            runs = {name: pool.submit(dump, name) for name in ("load", "idle")}
            runs = {name: job.result() for name, job in runs.items()}
        record.write_text(json.dumps(self.simulation_inputs(layout_hash, work), indent=1) + "\n")
        return runs

    # The runs that an earlier simulation left in the folder, if their inputs are those of now.
    def earlier_runs(self, work, layout_hash):
        record = work / RECORD
        if not record.is_file() or json.loads(record.read_text()) != self.simulation_inputs(layout_hash, work):
            return None
        return {name: (work / f"{name}_gate.log", work / f"{name}.vcd") for name in ("load", "idle")}

    # A caller can run a script that sources power.tcl and adds steps, with settings of its own.
    def measure(self, name, vcd, start_ns, end_ns, step_ps, work, corners, script="signoff/checks/power.tcl",
                settings=None):
        report = work / f"{name}.json"
        report.unlink(missing_ok=True)
        views = " ".join(f"{cells} {sram}" for cells, sram in corners.items())
        environment = {"CHECK_LAYOUT": self.args.layout, "CHECK_SPEF": self.args.spef, "CHECK_SDC": self.args.sdc,
                       "CHECK_ACTIVITY_TCL": self.args.activity, "CHECK_VCD": str(vcd),
                       "CHECK_SCOPE": f"{self.bench['top']}/dut", "CHECK_CORNERS": views,
                       "CHECK_BEGIN": str(round(start_ns * 1000 / step_ps)),
                       "CHECK_END": str(round(end_ns * 1000 / step_ps)), "CHECK_REPORT": str(report),
                       **(settings or {})}
        command = ["env", *[f"{key}={value}" for key, value in environment.items()], *shlex.split(self.args.pnr),
                   script]
        code, log = run(command, work / f"{name}.log", self.args.timeout)
        pins = re.search(r"^POWER pins (\d+) annotated (\d+)$", log, re.M)
        if code != 0 or pins is None or not report.is_file():
            raise CheckError(f"the {name} power report failed (exit {code}), log in {work}/{name}.log")
        share = int(pins[2]) / max(int(pins[1]), 1)
        if share < MIN_ANNOTATED:
            raise CheckError(f"the dump gives the activity of {100 * share:.1f}% of the pins in the {name} window")
        source = re.search(r"^POWER parasitics (.+)$", log, re.M)
        reports = json.loads(report.read_text())
        if sorted(reports) != sorted(corners):
            raise CheckError(f"the {name} power report holds corners {sorted(reports)}, not {sorted(corners)}")
        clocks = {clock: float(period) for clock, period in re.findall(r"^POWER clock (\S+) period ([\d.]+)$", log, re.M)}
        return reports, source[1] if source else "unknown", clocks

    def window(self, name, log_file, vcd, work, corners=TYPICAL, **options):
        log = need(log_file, "gate-level log").read_text(errors="replace")
        passed_bench(log, "gate-level")
        start, end = figures(log)[f"{name}_start_ns"], figures(log)[f"{name}_end_ns"]
        dumped = [float(value) for value in re.findall(r"^POWER_DUMP (?:from|to) ([\d.]+) ns$", log, re.M)]
        if len(dumped) != 2:
            raise CheckError(f"the gate-level run did not dump its span, log in {log_file}")
        if start < dumped[0] or end > dumped[1]:
            raise CheckError(f"the {name} window {start} to {end} ns leaves the dumped span {dumped[0]} to {dumped[1]} ns")
        need(vcd, "dump")
        return self.measure(name, vcd, start, end, timescale_ps(vcd), work, corners, **options)


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    need(args.layout, "layout")
    workload = Workload(args)
    layout_hash = None
    if args.simulated:
        runs = {"load": tuple(map(Path, args.simulated[:2])), "idle": tuple(map(Path, args.simulated[2:]))}
    else:
        layout_hash = digest(args.layout)
        runs = workload.simulate(work, layout_hash)

    with ThreadPoolExecutor(2) as pool:
        jobs = {name: pool.submit(workload.window, name, *runs[name], work) for name in runs}
        (load_reports, source, _), (idle_reports, _, _) = jobs["load"].result(), jobs["idle"].result()
    if layout_hash is not None and digest(args.layout) != layout_hash:
        raise CheckError(f"{args.layout} changed while the check ran")

    load_groups, idle_groups = (reports[next(iter(TYPICAL))]["groups"] for reports in (load_reports, idle_reports))
    load, idle = (groups["Total"]["total"] - groups["Macro"]["total"] for groups in (load_groups, idle_groups))
    load_macros, idle_macros = load_groups["Macro"]["total"], idle_groups["Macro"]["total"]
    ratio = 100 * idle / load
    if source != "extracted":
        source = f"{source}, an estimate"
    figure = (f"idle {1000 * idle:.3f} mW is {ratio:.1f}% of full load {1000 * load:.3f} mW, limit {args.limit_pct:g}% "
              f"(standard cells of {Path(args.layout).name} at typical, {source} parasitics; SRAMs {1000 * load_macros:.3f} and {1000 * idle_macros:.3f} mW "
              "left out)")
    return ratio <= args.limit_pct, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    add_workload_options(parser)
    parser.add_argument("--limit-pct", type=float, required=True, help="idle over full-load standard-cell power")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--simulated", nargs=4, metavar=("LOAD_LOG", "LOAD_VCD", "IDLE_LOG", "IDLE_VCD"),
                        help="measure these gate-level runs")
    arguments = parser.parse_args()
    main("idle_power", lambda: check(arguments))
