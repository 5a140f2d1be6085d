#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import sys
import textwrap
import tomllib
from concurrent.futures import ThreadPoolExecutor
from datetime import datetime, timezone
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff" / "checks"))
from common import CheckError, need, run, write_netlist  # noqa: E402
from power import RECORD, Workload, add_workload_options, digest, figures, passed_bench, timescale_ps  # noqa: E402
from power_shares import TOLERANCE, shares  # noqa: E402

# Standard-cell view: SRAM view. The SRAM has no 1.35 V view, so its 1.08 V view stands in there.
CORNERS = {
    "typ_1p20V_25C": "typ_1p20V_25C",
    "slow_1p08V_125C": "slow_1p08V_125C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
    "slow_1p35V_125C": "slow_1p08V_125C",
}
FULL_CORNERS = ("typ_1p20V_25C", "slow_1p08V_125C", "fast_1p32V_m40C")
HOT_CORNERS = ("slow_1p08V_125C", "slow_1p35V_125C")
PROCESSES = {"typ": "typical", "slow": "slow", "fast": "fast"}
WORKLOADS = {"load": "Sustained", "idle": "Idle"}
RATE_WINDOWS = {"rate_16qam": "Rate, 16-QAM", "rate_qpsk": "Rate, QPSK"}
ROWS = {**WORKLOADS, "self_test": "Memory self-test", **RATE_WINDOWS}
CLOCKS = ("clk_dmap", "hclk")
CLOCK_EDGES = 1000
# The simulator rounds each half period to 10 ps, so clk_dmap runs at 7.140 ns against the 140 MHz
# constraints' 7.142 ns and at 8.700 ns against 8.695 ns. A dumped period is held to the constraint's
# period after that rounding, within 1 ps, so that any other period fails.
SIMULATOR_STEP_NS = 0.01
CLOCK_TOLERANCE_NS = 0.001

# MEMORY SELF-TEST
# Arrays k and 4 + k run in lockstep, and over a run half the operations are reads and half writes.
ACTIVE_ARRAYS = 2
# Total typical power of an array accessed every cycle, in uW/MHz, from the SRAM macro's datasheet
# in the kit ("Power Characteristics"), by corner of the SRAM view.
DATASHEET_UW_PER_MHZ = {"typ": 91.42, "slow": 71.40, "fast": 108.3}
SRAM_WRITE = "A_MEN&A_WEN&!A_REN"
SRAM_READ = "A_MEN&!A_WEN&A_REN"

# RATE RUN
# Window of each block that is measured: its place in the rate case and its modulation
RATE_BLOCKS = {"rate_qpsk": (0, "qpsk"), "rate_16qam": (2, "16qam")}
RATE_MODULE = "flow/rate_windows.sv"

# SHARES AND BUDGET
SHARE_CORNER = "typ_1p20V_25C"
BUDGET_CORNER = "fast_1p32V_m40C"
BUDGET_WINDOWS = {"load": "sustained workload", "rate_16qam": "16-QAM block", "rate_qpsk": "QPSK block",
                  "self_test": "memory self-test"}

# STATIC IR DROP
# Each landing point is taken as a source square the width of the TopMetal1 strap. The block keeps
# 1% of the 3% static IR drop limit and the chip the rest.
GRID_CORNERS = ("typ_1p20V_25C", "fast_1p32V_m40C")
GRID_RAILS = ("VDD", "VSS")
GRID_SOURCE_UM = 4.0
GRID_LIMIT_PCT = 1.0

parser = argparse.ArgumentParser()
add_workload_options(parser)
parser.add_argument("--runs", required=True, help="folder of the gate-level runs, reused while their inputs hold")
parser.add_argument("--work", default="build/power")
parser.add_argument("--rst", required=True)
parser.add_argument("--json", required=True)
parser.add_argument("--self-test", required=True, help="plusargs of the memory self-test's power run")
parser.add_argument("--self-test-runs", required=True,
                    help="folder of its gate-level run, reused while its inputs hold")
parser.add_argument("--grid", required=True, help="TOML file of the chip grid's landing points")
parser.add_argument("--rate", default="", help="plusargs of the rate run, else the bench's run with +test=rate")
parser.add_argument("--rate-runs", required=True, help="folder of its gate-level runs, reused while their inputs hold")
parser.add_argument("--budget-mw", type=float, required=True, help="the chip's power budget for the block")
args = parser.parse_args()


# Nominal voltage and temperature, from the library group ahead of the first cell.
def operating_point(library):
    with open(need(library, "Liberty view")) as text:
        header = re.split(r"^\s*cell\s*\(", text.read(1 << 16), maxsplit=1, flags=re.M)[0]
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", header, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", header, re.M)
    if voltage is None or temperature is None:
        raise CheckError(f"{library} gives no nominal voltage or temperature")
    return float(voltage[1]), float(temperature[1])


# Mean period of each clock over its first rising edges in a dump of the top's nets. The blocks
# that start with $dumpvars list values, not changes.
def clock_periods(vcd, scope):
    step_ns = timescale_ps(vcd) / 1000
    codes = {}
    path = []
    edges = {clock: [] for clock in CLOCKS}
    with open(vcd) as dump:
        for line in dump:
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
            elif words[:1] == ["$upscope"]:
                path.pop()
            elif words[:1] == ["$var"] and path == scope and words[4] in CLOCKS:
                codes[words[3]] = words[4]
            elif words[:1] == ["$enddefinitions"]:
                break
        if sorted(codes.values()) != sorted(CLOCKS):
            raise CheckError(f"{vcd} holds {sorted(codes.values())} of the clocks {', '.join(CLOCKS)}")
        time = 0.0
        listing = False
        for line in dump:
            if line.startswith("#"):
                time = int(line[1:]) * step_ns
            elif line.startswith("$dump"):
                listing = True
            elif line.startswith("$end"):
                listing = False
            elif not listing and line.startswith("1") and line[1:].strip() in codes:
                edges[codes[line[1:].strip()]].append(time)
                if min(len(times) for times in edges.values()) > CLOCK_EDGES:
                    break
    for clock, times in edges.items():
        if len(times) <= CLOCK_EDGES:
            raise CheckError(f"{vcd} holds {len(times)} rising edges of {clock}, fewer than {CLOCK_EDGES + 1}")
    return {clock: (times[CLOCK_EDGES] - times[0]) / CLOCK_EDGES for clock, times in edges.items()}


def simulated_period(period):
    return 2 * SIMULATOR_STEP_NS * round(period / 2 / SIMULATOR_STEP_NS)


def self_test_window(log):
    found = dict(re.findall(r"^FIGURE (\w+) (-?[\d.]+)$", log, re.M))
    if "load_start_ns" not in found or "load_end_ns" not in found:
        raise CheckError("the self-test run printed no load_start_ns and load_end_ns")
    start, end = float(found["load_start_ns"]), float(found["load_end_ns"])
    if not start < end:
        raise CheckError(f"the self-test window ends at {end} ns, before it starts at {start} ns")
    return start, end


# The memory self-test's own run, which prints one window inside a running test. It is simulated
# on RTL to learn the window and on the netlist to dump it, as the workload is.
class SelfTest(Workload):
    def __init__(self, arguments):
        super().__init__(arguments)
        self.plusargs = shlex.split(arguments.self_test) + [f"+period_ns={self.period}"]

    def simulate(self, work, layout_hash):
        record = work / RECORD
        record.unlink(missing_ok=True)
        for path in self.sources():
            need(path, "source")
        command = shlex.split(self.args.rtl_simulator.format(top=self.bench["top"])) + self.sources() + self.plusargs
        code, log = run(command, work / "rtl.log", self.args.timeout)
        if code != 0:
            raise CheckError(f"the RTL self-test run exited {code}, log in {work}/rtl.log")
        passed_bench(log, "RTL self-test")
        start, end = self_test_window(log)

        vcd = work / "self_test.vcd"
        vcd.unlink(missing_ok=True)
        span = [f"+dump={vcd}", f"+dump_from_ns={start}", f"+dump_to_ns={end + self.period}"]
        command = self.gate_command(write_netlist(self.args.pnr, self.args.layout, work)) + span
        code, _ = run(command, work / "self_test_gate.log", self.args.timeout)
        if code != 0:
            raise CheckError(f"the gate-level self-test run exited {code}, log in {work}/self_test_gate.log")
        record.write_text(json.dumps(self.simulation_inputs(layout_hash, work), indent=1) + "\n")
        return work / "self_test_gate.log", vcd

    def earlier_runs(self, work, layout_hash):
        record = work / RECORD
        if not record.is_file() or json.loads(record.read_text()) != self.simulation_inputs(layout_hash, work):
            return None
        return work / "self_test_gate.log", work / "self_test.vcd"

    def measure_window(self, log_file, vcd, work, corners, **options):
        log = need(log_file, "gate-level log").read_text(errors="replace")
        passed_bench(log, "gate-level self-test")
        start, end = self_test_window(log)
        dumped = [float(value) for value in re.findall(r"^POWER_DUMP (?:from|to) ([\d.]+) ns$", log, re.M)]
        if len(dumped) != 2:
            raise CheckError(f"the gate-level self-test run did not dump its span, log in {log_file}")
        if start < dumped[0] or end > dumped[1]:
            raise CheckError(f"the self-test window {start} to {end} ns leaves the dumped span "
                             f"{dumped[0]} to {dumped[1]} ns")
        need(vcd, "dump")
        return self.measure("self_test", vcd, start, end, timescale_ps(vcd), work, corners, **options), (start, end)


def rate_case(plusargs):
    settings = dict(arg[1:].split("=", 1) for arg in shlex.split(plusargs) if arg.startswith("+") and "=" in arg)
    if "case" not in settings:
        raise CheckError(f"the rate run {plusargs} names no case")
    folder = Path(settings["case"])
    listing = tomllib.loads(need(folder.parent / "cases.toml", "case list").read_text())
    case = next((case for case in listing.get("case", []) if case.get("name") == folder.name), None)
    if case is None:
        raise CheckError(f"{folder.parent / 'cases.toml'} lists no case {folder.name}")
    return folder.name, case.get("blocks", [])


# The block windows that the window module printed, held to the run and to the case's blocks.
def rate_windows(log, plusargs):
    found = dict(re.findall(r"^FIGURE (rate_\w+) (-?[\d.]+)$", log, re.M))
    names = [f"{name}_{edge}_ns" for name in RATE_BLOCKS for edge in ("start", "end")]
    missing = [name for name in [*names, "rate_blocks", "rate_run_end_ns"] if name not in found]
    if missing:
        raise CheckError(f"the rate run printed no {', '.join(missing)}")
    windows = {name: (float(found[f"{name}_start_ns"]), float(found[f"{name}_end_ns"])) for name in RATE_BLOCKS}
    finish = float(found["rate_run_end_ns"])
    for name, (start, end) in windows.items():
        if not start < end:
            raise CheckError(f"the {name} window ends at {end} ns, not after it starts at {start} ns")
        if not 0 < start or not end <= finish:
            raise CheckError(f"the {name} window {start} to {end} ns leaves the run, which ends at {finish} ns")
    if not windows["rate_qpsk"][1] < windows["rate_16qam"][0]:
        raise CheckError(f"the QPSK window {windows['rate_qpsk']} ns does not end before the 16-QAM window "
                         f"{windows['rate_16qam']} ns starts")
    case, blocks = rate_case(plusargs)
    if int(found["rate_blocks"]) != len(blocks):
        raise CheckError(f"the rate run ended {found['rate_blocks']} blocks, and case {case} lists {len(blocks)}")
    for name, (index, modulation) in RATE_BLOCKS.items():
        if index >= len(blocks) or blocks[index].get("modulation") != modulation:
            raise CheckError(f"block {index} of case {case} is no {modulation} block, so it gives no {name} window")
    return windows


# The testbench's rate run, with a module beside it that prints each block's window at the ports.
# It is simulated on RTL to learn the windows and once on the netlist for each window's dump.
class RateRun(Workload):
    def __init__(self, arguments):
        super().__init__(arguments)
        listed = [run for run in self.bench["plusargs"] if "+test=rate" in shlex.split(run)]
        self.rate = arguments.rate or (listed[0] if listed else "")
        if not self.rate:
            raise CheckError(f"{arguments.design} lists no run with +test=rate")
        self.plusargs = shlex.split(self.rate) + [f"+period_ns={self.period}"]

    def sources(self):
        return [*super().sources(), RATE_MODULE]

    def gate_command(self, netlist):
        command = super().gate_command(netlist)
        top = command.index("power_dump") + 1
        command[top:top] = ["--top", "rate_windows"]
        split = len(command) - len(self.plusargs)
        return command[:split] + [RATE_MODULE] + command[split:]

    def simulate(self, work, layout_hash):
        record = work / RECORD
        record.unlink(missing_ok=True)
        for path in self.sources():
            need(path, "source")
        command = shlex.split(self.args.rtl_simulator.format(top=self.bench["top"])) + ["--top", "rate_windows"]
        code, log = run(command + self.sources() + self.plusargs, work / "rtl.log", self.args.timeout)
        if code != 0:
            raise CheckError(f"the RTL rate run exited {code}, log in {work}/rtl.log")
        passed_bench(log, "RTL rate")
        windows = rate_windows(log, self.rate)

        command = self.gate_command(write_netlist(self.args.pnr, self.args.layout, work))

        def dump(name):
            vcd = work / f"{name}.vcd"
            vcd.unlink(missing_ok=True)
            start, end = windows[name]
            span = [f"+dump={vcd}", f"+dump_from_ns={start}", f"+dump_to_ns={end + self.period}"]
            code, _ = run(command + span, work / f"{name}_gate.log", self.args.timeout)
            if code != 0:
                raise CheckError(f"the gate-level rate run for the {name} window exited {code}, log in {work}")
            return work / f"{name}_gate.log", vcd

        with ThreadPoolExecutor(2) as pool:
            jobs = {name: pool.submit(dump, name) for name in RATE_BLOCKS}
            runs = {name: job.result() for name, job in jobs.items()}
        record.write_text(json.dumps(self.simulation_inputs(layout_hash, work), indent=1) + "\n")
        return runs

    def earlier_runs(self, work, layout_hash):
        record = work / RECORD
        if not record.is_file() or json.loads(record.read_text()) != self.simulation_inputs(layout_hash, work):
            return None
        return {name: (work / f"{name}_gate.log", work / f"{name}.vcd") for name in RATE_BLOCKS}

    def measure_window(self, name, log_file, vcd, work, corners, **options):
        log = need(log_file, "gate-level log").read_text(errors="replace")
        passed_bench(log, "gate-level rate")
        start, end = rate_windows(log, self.rate)[name]
        dumped = [float(value) for value in re.findall(r"^POWER_DUMP (?:from|to) ([\d.]+) ns$", log, re.M)]
        if len(dumped) != 2:
            raise CheckError(f"the gate-level rate run did not dump its span, log in {log_file}")
        if start < dumped[0] or end > dumped[1]:
            raise CheckError(f"the {name} window {start} to {end} ns leaves the dumped span "
                             f"{dumped[0]} to {dumped[1]} ns")
        need(vcd, "dump")
        return self.measure(name, vcd, start, end, timescale_ps(vcd), work, corners, **options), (start, end)


# Each window's report also writes the table of its cells at the share corner.
def share_options(name, work):
    table = work / f"{name}_shares.tsv"
    table.unlink(missing_ok=True)
    return {"script": "flow/power_shares.tcl",
            "settings": {"CHECK_SHARE_CORNER": SHARE_CORNER, "CHECK_SHARES": str(table)}}


# Energy of one rising clock edge of the SRAM in each state of its enables, from the A_CLK tables
# of its Liberty view, in pJ.
def sram_clock_energy(library):
    with open(need(library, "SRAM Liberty view")) as text:
        view = text.read()
    clock = re.search(r"pin\s*\(\s*A_CLK\s*\)(.*?)(?=\n\s*(?:pin|bus)\s*\()", view, re.S)
    if clock is None:
        raise CheckError(f"{library} has no A_CLK pin")
    energy = {}
    for when, rise, fall in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*'
                                       r'values\s*\(\s*"?([-\d.eE+]+)"?\s*\)\s*;\s*\}\s*'
                                       r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)"?',
                                       clock[1]):
        energy[when.replace(" ", "")] = float(rise) + float(fall)
    if SRAM_WRITE not in energy or SRAM_READ not in energy:
        raise CheckError(f"{library} gives no A_CLK energy for a read and a write, only for {sorted(energy)}")
    return energy


def sram_estimates(library, period_ns):
    energy = sram_clock_energy(library)
    mix = (energy[SRAM_WRITE] + energy[SRAM_READ]) / 2
    process = Path(library).stem.split("_")[-3]
    megahertz = 1000 / period_ns
    return {"write_pj": energy[SRAM_WRITE], "read_pj": energy[SRAM_READ], "march_pj": mix,
            "liberty": ACTIVE_ARRAYS * mix * megahertz * 1e-6,
            "datasheet_uw_per_mhz": DATASHEET_UW_PER_MHZ[process],
            "datasheet": ACTIVE_ARRAYS * DATASHEET_UW_PER_MHZ[process] * megahertz * 1e-6}


# Static IR drop of both rails with the window's activity at one corner, fed at the landing points.
def power_grid(workload, vcd, window, work, corner, voltage):
    grid = tomllib.loads(need(args.grid, "chip grid").read_text())
    sources = {}
    for rail in GRID_RAILS:
        points = grid.get("power", {}).get("sources", {}).get(rail, [])
        if not points:
            raise CheckError(f"{args.grid} gives no landing points for {rail}")
        sources[rail] = work / f"grid_{corner}_{rail}.src"
        level = voltage if rail == "VDD" else 0.0
        sources[rail].write_text("".join(f"{x}, {y}, {GRID_SOURCE_UM}, {level}\n" for _, x, y in points))
    step_ps = timescale_ps(vcd)
    report = work / f"grid_{corner}"
    environment = {"GRID_ACTIVITY_TCL": args.activity, "GRID_VIEWS": f"{corner} {CORNERS[corner]}",
                   "GRID_LAYOUT": args.layout, "GRID_SDC": args.sdc, "GRID_SPEF": args.spef,
                   "GRID_VCD": str(vcd), "GRID_SCOPE": f"{workload.bench['top']}/dut",
                   "GRID_BEGIN": str(round(window[0] * 1000 / step_ps)),
                   "GRID_END": str(round(window[1] * 1000 / step_ps)),
                   "GRID_REPORT": str(report), **{f"GRID_SOURCES_{rail}": str(path) for rail, path in sources.items()}}
    command = ["env", *[f"{key}={value}" for key, value in environment.items()], *shlex.split(args.pnr),
               "flow/power_grid.tcl"]
    code, log = run(command, work / f"grid_{corner}.log", args.timeout)
    if code != 0:
        raise CheckError(f"the IR analysis at {corner} failed (exit {code}), log in {work}/grid_{corner}.log")
    rails = {}
    for rail, drop in re.findall(r"^Net\s*:\s*(\S+)\n.*?^Worstcase IR drop\s*:\s*(\S+) V$", log, re.M | re.S):
        rails[rail] = {"drop": float(drop), "drop_pct": 100 * float(drop) / voltage}
    if sorted(rails) != sorted(GRID_RAILS):
        raise CheckError(f"the IR analysis at {corner} reported the rails {sorted(rails)}, "
                         f"log in {work}/grid_{corner}.log")
    groups = re.search(r"^GRID power (\{.*?^\})", log, re.M | re.S)
    if groups is None:
        raise CheckError(f"the IR analysis at {corner} reported no power, log in {work}/grid_{corner}.log")
    return {"voltage": voltage, "power": json.loads(groups[1])["Total"]["total"], "rails": rails}


def summary(groups, voltage):
    total = groups["Total"]
    return {"total": total["total"], "internal": total["internal"], "switching": total["switching"],
            "leakage": total["leakage"], "clock_network": groups["Clock"]["total"],
            "srams": groups["Macro"]["total"], "sram_leakage": groups["Macro"]["leakage"],
            "supply_current": total["total"] / voltage, "groups": groups}


def table(header, rows):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def corner_label(corner):
    cells = corner["cells"]
    return f"{PROCESSES[corner['process']]}, {cells['voltage']:.2f} V, {cells['temperature']:g} C"


def rst(results):
    corners = results["corners"]
    power = results["power"]
    clocks = results["clocks"]
    periods = {clock: clocks[clock]["dumped_period_ns"]["load"] for clock in CLOCKS}
    frequencies = ", ".join(f"{1000 / periods[clock]:.2f}" for clock in CLOCKS)
    span = {name: (window["end_ns"] - window["start_ns"]) / 1000 for name, window in results["windows"].items()}

    full = []
    hot = []
    for window, workload in ROWS.items():
        for name in FULL_CORNERS:
            values = power[window][name]
            full.append([workload, corner_label(corners[name]), frequencies,
                         *(f"{1000 * values[key]:.3f}" for key in ("total", "internal", "switching")),
                         f"{1e6 * values['leakage']:.1f}",
                         *(f"{1000 * values[key]:.3f}" for key in ("clock_network", "srams")),
                         f"{1000 * values['supply_current']:.2f}"])
    for window, workload in WORKLOADS.items():
        for name in HOT_CORNERS:
            values = power[window][name]
            cells = values["leakage"] - values["sram_leakage"]
            hot.append([workload, corner_label(corners[name]), f"{1e6 * cells:.1f}",
                        f"{1e6 * values['sram_leakage']:.1f} ({corners[name]['sram']['view']})",
                        f"{1e6 * values['leakage']:.1f}",
                        f"{1e6 * values['leakage'] / corners[name]['cells']['voltage']:.1f}"])
    views = [[corner_label(corner), corner["cells"]["file"], corner["sram"]["file"]] for corner in corners.values()]

    self_test = results["self_test"]
    srams = [[corner_label(corners[name]), f"{values['read_pj']:.2f}", f"{values['write_pj']:.2f}",
              f"{1000 * values['measured']:.3f}", f"{1000 * values['liberty']:.3f}",
              f"{1000 * values['datasheet']:.3f} ({values['datasheet_uw_per_mhz']:g} uW/MHz)"]
             for name, values in self_test["srams"].items()]
    grid = [[corner_label(corners[name]), f"{1000 * values['power']:.3f}",
             *(f"{1000 * drop['drop']:.3f} ({drop['drop_pct']:.3f}%)" for drop in map(values["rails"].get, GRID_RAILS))]
            for name, values in self_test["ir_drop"].items()]
    cycles = (span["self_test"] * 1000) / periods["clk_dmap"]

    if results["parasitics"] == "extracted":
        wires = "the same extracted parasitics serve every corner"
    else:
        wires = f"the wires are {results['parasitics']}s at every corner, so every figure is an estimate"
    simulated = f"clk_dmap ran at a period of {periods['clk_dmap']:.3f} ns and hclk at {periods['hclk']:.3f} ns."
    analysed = [f"{clock} at {clocks[clock]['analysed_period_ns']:.3f} ns" for clock in CLOCKS
                if f"{clocks[clock]['analysed_period_ns']:.3f}" != f"{periods[clock]:.3f}"]
    if analysed:
        simulated += f" The analysis clocks the registers at the constraints' periods ({', '.join(analysed)})."

    opening = textwrap.fill(
        f"The sustained workload is the testbench's workload run from its first to its last extrinsic beat "
        f"({span['load']:,.1f} us). The idle window follows it ({span['idle']:,.1f} us), with both clocks running, "
        f"the registers programmed and no block in flight. The activity of both comes from the gate-level run of "
        f"the routed netlist, and {wires}. {simulated}", 78)
    self_test_text = textwrap.fill(
        f"The memory self-test window ({span['self_test']:,.1f} us, {cycles:,.0f} cycles of clk_dmap) lies inside a "
        f"self-test without faults, which the testbench runs with {self_test['plusargs']}. Its activity comes from a "
        f"gate-level run of its own on the same netlist.", 78)

    rate = results["rate"]
    rate_text = textwrap.fill(
        f"The rate windows are the QPSK and 16-QAM blocks of the testbench's rate run ({rate['plusargs']}), its "
        f"first and third. A module beside the testbench watches the block's ports at every rising edge of clk_dmap. A "
        f"block's window opens on its first extrinsic beat (llr_valid and llr_ready), which is the first of the run "
        f"for the QPSK block and the first after the previous block's final beat otherwise, and closes on its own "
        f"final beat (llr_last and llr_final), so the 16-QAM window ({span['rate_16qam']:,.1f} us) and the QPSK "
        f"window ({span['rate_qpsk']:,.1f} us) hold every pass of their blocks. Each is dumped by a gate-level run "
        f"of its own on the same netlist.", 78)

    budget = results["budget"]
    limit = f"{1000 * budget['budget']:g}"
    budgets = []
    for name in BUDGET_WINDOWS:
        estimates = ["", ""]
        if name == "self_test":
            estimates = [f"{1000 * budget[key]:.3f}" for key in ("self_test_with_view", "self_test_with_datasheet")]
        budgets.append([ROWS[name], f"{1000 * budget['windows'][name]:.3f}", *estimates, limit])
    verdict = "within" if budget["within"] else "over"
    budget_text = textwrap.fill(
        f"The {BUDGET_WINDOWS[budget['highest']]} draws the most at fast, {1000 * budget['highest_power']:.3f} mW, "
        f"which is {1000 * abs(budget['margin']):.3f} mW {verdict} the budget.", 78)

    breakdown = results["shares"]
    keys = [row["key"] for row in breakdown["load"]["rows"]]
    for name, split in breakdown.items():
        keys += [row["key"] for row in split["rows"] if row["key"] not in keys]
    parts = []
    for key in keys:
        found = {name: next((row for row in split["rows"] if row["key"] == key), None)
                 for name, split in breakdown.items()}
        label, cells = next((row["row"], row.get("cells", "")) for row in found.values() if row is not None)
        parts.append([label, f"{cells:,}" if cells != "" else "",
                      *(f"{1000 * row['power']:.3f} ({row['share_pct']:.1f}%)" if row else "" for row in found.values())])
    parts.append(["Standard cells", "", *(f"{1000 * split['standard_cells']:.3f} (100%)"
                                          for split in breakdown.values())])
    parts.append(["Total", "", *(f"{1000 * split['total']:.3f}" for split in breakdown.values())])
    unnamed = breakdown["load"]["unnamed_logic"]
    logic = breakdown["load"]["logic_cells"]

    title = f"Power at {1000 / clocks['clk_dmap']['analysed_period_ns']:.0f} MHz"
    return f"""\
.. Generated by make power-results (flow/power_results.py) from {results['layout']['path']}.

{title}
{'-' * len(title)}

{opening}

{self_test_text}

{rate_text}

{table(["Workload", "Corner", "clk_dmap, hclk (MHz)", "Total (mW)", "Internal (mW)", "Switching (mW)",
        "Leakage (uW)", "Clock network (mW)", "SRAMs, estimate (mW)", "VDD current (mA)"], full)}

Power at fast against the chip's budget for the block, {limit} mW, with the
memory self-test also at the two SRAM estimates below:

{table(["Window", "Measured (mW)", "With the view's SRAM figure (mW)", "With the datasheet's SRAM figure (mW)",
        "Budget (mW)"], budgets)}

{budget_text}

Shares of the power at typical, in mW and as a share of the standard cells:

{table(["Part", "Cells", *(ROWS[name] for name in breakdown)], parts)}

- Every cell of the report counts in one row, and the rows add up to the
  report's total, which the script checks to {100 * TOLERANCE:g}%.
- The clock tree is every cell with an output that carries a clock. Its
  buffers and inverters and its clock gates (sg13g2_slgcp) count with their
  internal and leakage power. The switching power of their outputs, which
  is that of the clock nets' wires and of the pins on them, counts as clock
  nets. The net from the clock port to the first buffer has no driving
  cell, so it counts in no row, as in the report's total.
- The register clock pins come from a second pass in the same session,
  after the report. Every other pin of every register is held still at the
  duty it had in the window (to 0.001, as the power engine gives it), and
  the internal power left in the registers is that of their clock pins.
  Register data is the rest of the registers' power. The duties are kept
  because the view gives the clock pin's energy by the state of the data,
  scan and reset pins and of the output. Energy that the view books on the
  output's arcs when the output changes counts as register data, although
  the clock edge launches it. A gated register counts only the edges that
  reached it in the dump.
- A cell named inside a unit (u_fold.point_min) counts with that unit, the
  three lanes together. Synthesis and repair name most logic cells without
  their unit ({unnamed:,} of {logic:,}), so such a cell takes the unit that
  most of its loads belong to, loads first, and logic counts with the unit
  whose registers it feeds. A cell that feeds only output ports (the port
  buffers among them), or nothing at all (the antenna diodes), counts as
  top/other.

SRAMs in the memory self-test, two arrays active in every cycle:

{table(["Corner", "Read (pJ)", "Write (pJ)", "Measured (mW)", "View, half reads (mW)",
        "Datasheet (mW)"], srams)}

- Read and write are the SRAM view's clock-pin energies of one access.
  The view's figure gives two arrays one access a cycle, half of them
  reads and half writes, and the datasheet's gives them its total typical
  power. Both are estimates.
- The power engine weighs the SRAM's state tables by the probability of
  each enable taken alone. The wrapper drives A_REN as the inverse of
  A_WEN, so with half reads and half writes the engine counts a quarter
  of the accesses at the read-and-write energy and a quarter at none,
  which puts the measured figure below the view's.

Static IR drop in the memory self-test window, with every rail fed only at
the chip grid's landing points, against the block's share of the limit,
{GRID_LIMIT_PCT:g}% of the supply:

{table(["Corner", "Total (mW)", "VDD worst drop (mV)", "VSS worst drop (mV)"], grid)}

Leakage at 125 C:

{table(["Workload", "Corner", "Standard cells (uW)", "SRAMs, estimate (uW)", "Total (uW)", "VDD current (uA)"], hot)}

- The clock network is the cells that drive clock nets (the tree's buffers
  and the clock gates) with the wires and pins they drive. The registers' own
  clock-pin power counts in the total, not in this column.
- The SRAM figures rest on the SRAM's Liberty model alone and are estimates.
  The SRAM has no 1.35 V view, so its 1.08 V view gives its leakage in that
  row, which understates it.
- Supply current is the total power over the voltage of the standard-cell
  view. It is drawn from VDD, which feeds the SRAMs' VDDARRAY! inside the
  block, and returns through VSS.
- Leakage depends on the state that each cell holds, not on how often it
  switches, so the two workloads differ in leakage only through those states.

{table(["Corner", "Standard-cell view", "SRAM view"], views)}
"""


def generate():
    outputs = [Path(args.rst), Path(args.json)]
    for output in outputs:
        output.unlink(missing_ok=True)
    need(args.layout, "layout")
    if args.spef:
        need(args.spef, "SPEF")
    runs_folder = Path(args.runs)
    runs_folder.mkdir(parents=True, exist_ok=True)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    workload = Workload(args)

    layout_hash = digest(args.layout)
    runs = workload.earlier_runs(runs_folder, layout_hash)
    reused = runs is not None
    if not reused:
        print(f"power-results: the gate-level runs in {runs_folder} are missing or stale, simulating")
        runs = workload.simulate(runs_folder, layout_hash)

    self_test = SelfTest(args)
    self_test_folder = Path(args.self_test_runs)
    self_test_folder.mkdir(parents=True, exist_ok=True)
    self_test_run = self_test.earlier_runs(self_test_folder, layout_hash)
    self_test_reused = self_test_run is not None
    if not self_test_reused:
        print(f"power-results: the self-test run in {self_test_folder} is missing or stale, simulating")
        self_test_run = self_test.simulate(self_test_folder, layout_hash)

    rate = RateRun(args)
    rate_folder = Path(args.rate_runs)
    rate_folder.mkdir(parents=True, exist_ok=True)
    rate_runs = rate.earlier_runs(rate_folder, layout_hash)
    rate_reused = rate_runs is not None
    if not rate_reused:
        print(f"power-results: the rate runs in {rate_folder} are missing or stale, simulating")
        rate_runs = rate.simulate(rate_folder, layout_hash)

    # The self-test is measured ahead of the other windows, of which the load window takes a quarter
    # of an hour, so that a fault in it shows early.
    self_test_measured, self_test_span = self_test.measure_window(*self_test_run, work, CORNERS,
                                                                  **share_options("self_test", work))

    grid = {}
    for name in GRID_CORNERS:
        voltage, _ = operating_point(self_test_measured[0][name]["libraries"][0])
        grid[name] = power_grid(self_test, self_test_run[1], self_test_span, work, name, voltage)
        worst = max(grid[name]["rails"].values(), key=lambda rail: rail["drop_pct"])
        if worst["drop_pct"] > GRID_LIMIT_PCT:
            raise CheckError(f"the self-test drops {1000 * worst['drop']:.2f} mV ({worst['drop_pct']:.3f}%) "
                             f"at {name}, over the block's {GRID_LIMIT_PCT:g}%")

    # The load window, much the longest, is read beside the others in turn.
    with ThreadPoolExecutor(2) as pool:
        jobs = {name: pool.submit(workload.window, name, *runs[name], work, CORNERS, **share_options(name, work))
                for name in WORKLOADS}
        rate_jobs = {name: pool.submit(rate.measure_window, name, *rate_runs[name], work, CORNERS,
                                       **share_options(name, work)) for name in ("rate_qpsk", "rate_16qam")}
        measured = {name: job.result() for name, job in jobs.items()}
        rate_measured = {name: job.result() for name, job in rate_jobs.items()}

    measured["self_test"] = self_test_measured
    runs["self_test"] = self_test_run
    for name in RATE_WINDOWS:
        measured[name] = rate_measured[name][0]
        runs[name] = rate_runs[name]
    if digest(args.layout) != layout_hash:
        raise CheckError(f"{args.layout} changed while the power was measured")

    # The analysis clocks the registers at the constraints' periods, so the dumps must have run at them.
    clocks = {clock: {"analysed_period_ns": measured["load"][2].get(clock), "dumped_period_ns": {}} for clock in CLOCKS}
    for name, (_, vcd) in runs.items():
        analysed = measured[name][2]
        for clock, period in clock_periods(vcd, [workload.bench["top"], "dut"]).items():
            if clock not in analysed or abs(period - simulated_period(analysed[clock])) > CLOCK_TOLERANCE_NS:
                raise CheckError(f"{clock} ran at a period of {period:.4f} ns in the {name} dump, "
                                 f"and the analysis took {analysed.get(clock)} ns")
            clocks[clock]["dumped_period_ns"][name] = round(period, 4)

    corners = {}
    for name in CORNERS:
        corner = {"process": name.split("_")[0]}
        for part, library in zip(("cells", "sram"), measured["load"][0][name]["libraries"]):
            voltage, temperature = operating_point(library)
            corner[part] = {"file": Path(library).name, "view": "_".join(Path(library).stem.split("_")[-3:]),
                            "voltage": voltage, "temperature": temperature}
        corners[name] = corner

    windows = {}
    for name in WORKLOADS:
        found = figures(runs[name][0].read_text(errors="replace"))
        windows[name] = {"start_ns": found[f"{name}_start_ns"], "end_ns": found[f"{name}_end_ns"]}
    windows["self_test"] = {"start_ns": self_test_span[0], "end_ns": self_test_span[1]}
    for name in RATE_WINDOWS:
        start, end = rate_measured[name][1]
        windows[name] = {"start_ns": start, "end_ns": end}

    breakdown = {}
    for name in ROWS:
        groups = measured[name][0][SHARE_CORNER]["groups"]
        breakdown[name] = {"corner": SHARE_CORNER, **shares(work / f"{name}_shares.tsv", groups)}

    # SRAMs in the self-test, against the SRAM view's own energies and the datasheet's
    period = clocks["clk_dmap"]["analysed_period_ns"]
    srams = {}
    for name in FULL_CORNERS:
        srams[name] = sram_estimates(measured["self_test"][0][name]["libraries"][1], period)
        srams[name]["measured"] = measured["self_test"][0][name]["groups"]["Macro"]["total"]

    # Budget at the fast corner, with the self-test also taken at the SRAM estimates
    fast = {name: measured[name][0][BUDGET_CORNER]["groups"]["Total"]["total"] for name in BUDGET_WINDOWS}
    highest = max(fast, key=fast.get)
    sram = srams[BUDGET_CORNER]
    budget = {"budget": args.budget_mw / 1000, "corner": BUDGET_CORNER, "windows": fast, "highest": highest,
              "highest_power": fast[highest], "margin": args.budget_mw / 1000 - fast[highest],
              "within": fast[highest] <= args.budget_mw / 1000,
              "self_test_with_view": fast["self_test"] - sram["measured"] + sram["liberty"],
              "self_test_with_datasheet": fast["self_test"] - sram["measured"] + sram["datasheet"]}

    results = {
        "generator": "make power-results (flow/power_results.py)",
        "generated": datetime.now(timezone.utc).isoformat(timespec="seconds"),
        "layout": {"path": args.layout, "sha256": layout_hash},
        "parasitics": measured["load"][1],
        "simulation": {"folder": str(runs_folder), "reused": reused,
                       "finished": datetime.fromtimestamp((runs_folder / RECORD).stat().st_mtime, timezone.utc)
                       .isoformat(timespec="seconds")},
        "self_test": {"plusargs": args.self_test, "folder": str(self_test_folder), "reused": self_test_reused,
                      "finished": datetime.fromtimestamp((self_test_folder / RECORD).stat().st_mtime, timezone.utc)
                      .isoformat(timespec="seconds"),
                      "srams": srams, "ir_drop": grid},
        "rate": {"plusargs": rate.rate, "module": RATE_MODULE, "folder": str(rate_folder), "reused": rate_reused,
                 "finished": datetime.fromtimestamp((rate_folder / RECORD).stat().st_mtime, timezone.utc)
                 .isoformat(timespec="seconds")},
        "units": {"power": "W", "supply_current": "A", "voltage": "V", "temperature": "C", "period": "ns"},
        "clocks": clocks,
        "windows": windows,
        "corners": corners,
        "power": {name: {corner: summary(reports[corner]["groups"], corners[corner]["cells"]["voltage"])
                         for corner in CORNERS} for name, (reports, _, _) in measured.items()},
        "shares": breakdown,
        "budget": budget,
    }
    for output, text in zip(outputs, [rst(results), json.dumps(results, indent=1) + "\n"]):
        output.parent.mkdir(parents=True, exist_ok=True)
        partial = output.with_name(output.name + ".partial")
        partial.write_text(text)
        partial.replace(output)
    print(f"power-results: {args.rst} and {args.json}")


try:
    generate()
except CheckError as error:
    print(f"power-results: cannot run: {error}")
    sys.exit(1)
