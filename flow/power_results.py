#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor
from datetime import datetime, timezone
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff" / "checks"))
from common import CheckError, need  # noqa: E402
from power import RECORD, Workload, add_workload_options, digest, figures, timescale_ps  # noqa: E402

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
CLOCKS = ("clk_dmap", "hclk")
CLOCK_EDGES = 1000
# The simulator rounds each half period to 10 ps, so clk_dmap runs at 7.140 ns against the 140 MHz
# constraints' 7.142 ns and at 8.700 ns against 8.695 ns. A dumped period is held to the constraint's
# period after that rounding, within 1 ps, so that any other period fails.
SIMULATOR_STEP_NS = 0.01
CLOCK_TOLERANCE_NS = 0.001

parser = argparse.ArgumentParser()
add_workload_options(parser)
parser.add_argument("--runs", required=True, help="folder of the gate-level runs, reused while their inputs hold")
parser.add_argument("--work", default="build/power")
parser.add_argument("--rst", required=True)
parser.add_argument("--json", required=True)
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
    for window, workload in WORKLOADS.items():
        for name in FULL_CORNERS:
            values = power[window][name]
            full.append([workload, corner_label(corners[name]), frequencies,
                         *(f"{1000 * values[key]:.3f}" for key in ("total", "internal", "switching")),
                         f"{1e6 * values['leakage']:.1f}",
                         *(f"{1000 * values[key]:.3f}" for key in ("clock_network", "srams")),
                         f"{1000 * values['supply_current']:.2f}"])
        for name in HOT_CORNERS:
            values = power[window][name]
            cells = values["leakage"] - values["sram_leakage"]
            hot.append([workload, corner_label(corners[name]), f"{1e6 * cells:.1f}",
                        f"{1e6 * values['sram_leakage']:.1f} ({corners[name]['sram']['view']})",
                        f"{1e6 * values['leakage']:.1f}",
                        f"{1e6 * values['leakage'] / corners[name]['cells']['voltage']:.1f}"])
    views = [[corner_label(corner), corner["cells"]["file"], corner["sram"]["file"]] for corner in corners.values()]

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

    title = f"Power at {1000 / clocks['clk_dmap']['analysed_period_ns']:.0f} MHz"
    return f"""\
.. Generated by make power-results (flow/power_results.py) from {results['layout']['path']}.

{title}
{'-' * len(title)}

{opening}

{table(["Workload", "Corner", "clk_dmap, hclk (MHz)", "Total (mW)", "Internal (mW)", "Switching (mW)",
        "Leakage (uW)", "Clock network (mW)", "SRAMs, estimate (mW)", "VDD current (mA)"], full)}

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

    with ThreadPoolExecutor(2) as pool:
        jobs = {name: pool.submit(workload.window, name, *runs[name], work, CORNERS) for name in WORKLOADS}
        measured = {name: job.result() for name, job in jobs.items()}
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
    for name, (log, _) in runs.items():
        found = figures(log.read_text(errors="replace"))
        windows[name] = {"start_ns": found[f"{name}_start_ns"], "end_ns": found[f"{name}_end_ns"]}

    results = {
        "generator": "make power-results (flow/power_results.py)",
        "generated": datetime.now(timezone.utc).isoformat(timespec="seconds"),
        "layout": {"path": args.layout, "sha256": layout_hash},
        "parasitics": measured["load"][1],
        "simulation": {"folder": str(runs_folder), "reused": reused,
                       "finished": datetime.fromtimestamp((runs_folder / RECORD).stat().st_mtime, timezone.utc)
                       .isoformat(timespec="seconds")},
        "units": {"power": "W", "supply_current": "A", "voltage": "V", "temperature": "C", "period": "ns"},
        "clocks": clocks,
        "windows": windows,
        "corners": corners,
        "power": {name: {corner: summary(reports[corner]["groups"], corners[corner]["cells"]["voltage"])
                         for corner in CORNERS} for name, (reports, _, _) in measured.items()},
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
