#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.001
FACTS = ("layout", "spef", "sdc", "period", "worst", "unloaded", "part")

UNITS = {
    "dmap_input": "input stage",
    "dmap_cell_store": "cell banks",
    "dmap_prior_store": "prior banks",
    "dmap_sequencer": "pass sequencer",
    "dmap_candidates": "candidate generator",
    "dmap_lane": "metric lane",
    "dmap_fold": "minimum fold",
    "dmap_output": "extrinsic output",
    "dmap_ahb_regs": "registers",
    "dmap_config_cdc": "configuration crossing",
    "dmap_status_cdc": "status crossing",
    "dmap_clock_control": "clock control",
    "dmap_reset_sync": "reset synchronizer",
    "dmap_mbist": "memory self-test",
}


def fail(message):
    sys.exit(f"worst_paths: {message}")


# Instance name to module, from the top level's RTL.
def read_instances(rtl):
    with open(rtl) as file:
        text = file.read()
    instances = dict((name, module) for module, name in re.findall(r"^\s*(dmap_\w+)\s+(u_\w+)\s*\(", text, re.M))
    if not instances:
        fail(f"no unit instances in {rtl}")
    return instances


def unit(pin, instances):
    if "/" not in pin and "." not in pin:
        return "port"
    match = re.match(r"(?:g_\w+\[(\d+)\]\.)?(u_\w+)[./]", pin)
    if not match or match.group(2) not in instances:
        fail(f"{pin} lies in no unit of the top level")
    module = instances[match.group(2)]
    if module not in UNITS:
        fail(f"module {module} has no unit name")
    name = UNITS[module]
    return f"{name} {match.group(1)}" if match.group(1) else name


def read_table(path):
    facts = {}
    paths = []
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path" and len(fields) == 12:
                paths.append(fields[1:])
            elif fields[0] in FACTS and len(fields) == 2:
                facts[fields[0]] = fields[1]
            else:
                fail(f"unreadable line in {path}: {line.strip()}")
    for key in FACTS:
        if key not in facts:
            fail(f"{path} has no {key} line")
    return facts, paths


def sign_off_figure(report, check, mode, corner):
    key = f"{check}_slack_{mode}_{corner}_ns"
    try:
        return float(report["checks"]["slack"]["figures"][key]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"the sign-off report has no figure {key}")


def simple_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# A record names a file in the repository's build folder as build/..., not by the cache folder that
# the build link leads to on one machine. A path outside both stops the page.
def repository_path(path):
    root = Path(__file__).resolve().parent.parent
    build = (root / "build").resolve()
    full = Path(path) if Path(path).is_absolute() else (Path.cwd() / path)
    full = Path(os.path.normpath(full))
    for base, prefix in ((build, Path("build")), (root / "build", Path("build")), (root, Path("."))):
        try:
            return str(prefix / full.relative_to(base))
        except ValueError:
            continue
    fail(f"{path} lies outside the repository and its build folder, so a record cannot name it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--rtl", required=True, help="top-level RTL")
    parser.add_argument("--table", nargs=5, action="append", required=True,
                        metavar=("CHECK", "MODE", "CORNER", "COUNT", "TSV"))
    parser.add_argument("--part", nargs=6, action="append", default=[],
                        metavar=("TITLE", "CHECK", "MODE", "CORNER", "COUNT", "TSV"),
                        help="a table of the paths that start or end in one part of the design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_instances(args.rtl)
    try:
        with open(f"{args.run}/report.json") as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report: {error}")

    # SESSIONS
    sections = []
    layouts = set()
    spefs = []
    constraints = {}
    tables = [(None, *table) for table in args.table] + [tuple(part) for part in args.part]
    for part_title, check, mode, corner, count, path in tables:
        facts, paths = read_table(path)
        worst = float(facts["worst"])
        figure = sign_off_figure(report, check, mode, corner)
        if abs(worst - figure) > TOLERANCE_NS:
            fail(f"{check} {mode} {corner}: worst slack {worst:.6f} ns, the sign-off's {figure:.6f} ns")
        if (facts["part"] == "none") != (part_title is None):
            fail(f"{path} covers the part '{facts['part']}', which its table does not name")
        if part_title is None:
            if len(paths) != int(count):
                fail(f"{path} holds {len(paths)} paths, not {count}")
            if abs(float(paths[0][0]) - worst) > TOLERANCE_NS:
                fail(f"{path} starts at {paths[0][0]} ns, above the worst slack {worst:.6f} ns")
        else:
            if not 0 < len(paths) <= int(count):
                fail(f"{path} holds {len(paths)} paths, not 1 to {count}")
            if float(paths[0][0]) < worst - TOLERANCE_NS:
                fail(f"{path} starts at {paths[0][0]} ns, below the worst slack {worst:.6f} ns")
        layouts.add(repository_path(facts["layout"]))
        constraints.setdefault(mode, set()).add((facts["sdc"], float(facts["period"])))
        if repository_path(facts["spef"]) not in spefs:
            spefs.append(repository_path(facts["spef"]))

        rows = []
        for slack, kind, start, end, cells, logic, data, wire, launch, capture, crpr in paths:
            ports = launch == "port" or capture == "port"
            skew = "port" if ports else f"{float(capture) - float(launch):.3f}"
            credit = f"{float(crpr):.3f}" if float(crpr) > 0 else "none"
            share = f"{100 * float(wire) / float(data):.1f}%" if float(data) > 0 else "none"
            rows.append([f"{float(slack):.3f}", kind, f"``{start}``", unit(start, instances), f"``{end}``",
                         unit(end, instances), cells, logic, f"{float(data):.3f}", share, skew, credit])
        title = f"{check.capitalize()}, {mode}, {corner}"
        if mode == "func":
            title = f"{check.capitalize()}, func at {1000 / float(facts['period']):.0f} MHz, {corner}"
        if part_title is not None:
            title = f"{title}, {part_title}"
        header = ["Slack (ns)", "Check", "Start", "Start unit", "End", "End unit", "Cells", "Logic",
                  "Data (ns)", "Wire share", "Skew (ns)", "CRPR (ns)"]
        scope = "" if part_title is None else f" The table holds only the paths {facts['part']}."
        sections.append(f"{title}\n{'-' * len(title)}\n\n"
                        f"The sign-off gives {figure:.3f} ns for this mode and corner.{scope}\n\n"
                        f"{simple_table(header, rows)}\n")

    # PAGE
    if len(layouts) != 1:
        fail(f"the sessions read different layouts: {', '.join(sorted(layouts))}")
    for mode, used in constraints.items():
        if len(used) != 1:
            fail(f"the {mode} sessions read different constraints: {sorted(used)}")
    if "func" not in constraints:
        fail("no func table")
    func_sdc, func_period = constraints["func"].pop()
    grade = f"{1000 / func_period:.0f} MHz"
    spef_list = ", ".join(f"``{spef}``" for spef in spefs)
    run = repository_path(args.run)
    text = [
        f".. Generated by flow/worst_paths.py (make worst-paths) from the sign-off run {run}.",
        "",
        f"Worst timing paths at {grade}",
        "=" * len(f"Worst timing paths at {grade}"),
        "",
        f"Timed from the sign-off run in ``{run}``, on the layout ``{layouts.pop()}`` with the "
        f"sign-off's SPEF files {spef_list} and the committed constraints of each mode, ``{func_sdc}`` "
        f"for func (clk_dmap at {func_period:g} ns). Every table's worst slack equals the sign-off's "
        "figure within 1 ps.",
        "",
        "Each endpoint is listed once. Cells counts the cells of the data path after the launching "
        "register, and Logic those that are neither buffers nor inverters. The data path runs from the "
        "launching register's clock pin, or from a port, to the endpoint, and the wire share is its net "
        "delay over its whole delay. Skew is the capture clock's arrival at the endpoint less the launch "
        "clock's arrival at the startpoint, and the CRPR credit is given apart from it.",
        "",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(text) + "\n" + "\n".join(sections))


if __name__ == "__main__":
    main()
