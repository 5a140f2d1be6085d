#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FILL_DATATYPE = 22
LAYERS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
          126: "TopMetal1", 134: "TopMetal2"}
SEAL_RING = (39, 0)
CHIP_LAYER = 134                   # TopMetal2 belongs to the chip grid, so its fill is the chip's


def kit_file(*parts):
    if "PDK_ROOT" not in os.environ:
        sys.exit("fill_check: PDK_ROOT is not set")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", *parts)
    if not os.path.exists(path):
        sys.exit(f"fill_check: {path} is missing")
    return path


# A step runs in its own process group, so that a time-out stops the KLayout process under it too.
def run(command, log_path, timeout, env=None):
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None, time.time() - start
    return code, time.time() - start


def describe(code, timeout):
    if code is None:
        return f"stopped after {timeout} s"
    return "done" if code == 0 else f"exit {code}"


def read_top(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"fill_check: {path} has no cell {top}")
    return layout, cell


# FILL SHAPES
def fill_shapes(path, top):
    layout, cell = read_top(path, top)
    counts = {}
    for number, name in LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        shapes = 0
        if index is not None:
            shapes_iterator = cell.begin_shapes_rec(index)
            while not shapes_iterator.at_end():
                shapes += 1
                shapes_iterator.next()
        counts[name] = shapes
    return counts


# FILL
# The kit's fill works only inside a seal ring, which a macro has none of. The copy gets a ring on the
# seal ring layer along the die edge for the fill, and loses it again afterwards.
def add_ring(path, top, out, margin):
    layout, cell = read_top(path, top)
    die = cell.dbbox()
    inner = die.enlarged(-margin, -margin)
    ring = db.DPolygon(die)
    ring.insert_hole([db.DPoint(inner.left, inner.bottom), db.DPoint(inner.left, inner.top),
                      db.DPoint(inner.right, inner.top), db.DPoint(inner.right, inner.bottom)])
    cell.shapes(layout.layer(*SEAL_RING)).insert(ring)
    layout.write(out)
    return die


def strip_copy(path, top, out):
    layout, cell = read_top(path, top)
    for layer, datatype in (SEAL_RING, (CHIP_LAYER, FILL_DATATYPE)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            for each in layout.each_cell():
                each.shapes(index).clear()
    layout.write(out)


def fill(source, out, options, log_path, timeout):
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_file())
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", kit_file("tech", "scripts", "filler.py"),
               "-rd", f"output_file={out}"]
    for option in options:
        command += ["-rd", option]
    code, seconds = run(command + [source], log_path, timeout, env)
    status = describe(code, timeout)
    if status == "done" and not os.path.exists(out):
        status = "wrote no layout"
    return status, seconds


# DENSITY RULES
def density(path, top, run_dir, threads, timeout):
    os.makedirs(run_dir, exist_ok=True)
    for old in glob.glob(os.path.join(run_dir, "*")):
        os.remove(old)
    command = [sys.executable, kit_file("tech", "drc", "run_drc.py"), f"--path={path}", f"--topcell={top}",
               "--density_only", f"--density_thr={threads}", f"--run_dir={run_dir}"]
    # The kit's runner exits 1 when a rule fails, so only the deck's own log tells a finished run.
    code, seconds = run(command, os.path.join(run_dir, "run.log"), timeout)
    result = read_density(run_dir, "done" if code in (0, 1) else describe(code, timeout))
    result["seconds"] = seconds
    return result


def read_density(run_dir, status):
    result = {"status": status, "rules": [], "global": {}, "windows": {}}
    logs = glob.glob(os.path.join(run_dir, "*_density.log"))
    reports = glob.glob(os.path.join(run_dir, "*_density.lyrdb"))
    if len(logs) != 1:
        result["status"] = f"{status}, no deck log"
        return result
    with open(logs[0], encoding="utf-8") as log:
        text = log.read()
    result["rules"] = re.findall(r"Executing rule (\S+)", text)
    for layer, value, limits in re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%\s+(\[[^\]]*\])?", text):
        bounds = dict((kind.lower(), float(limit)) for kind, limit in re.findall(r"(Min|Max) = ([\d.]+)%", limits))
        result["global"][layer] = (float(value), bounds)
    if status != "done" or "density table completed" not in text or len(reports) != 1:
        result["status"] = status if status != "done" else "deck did not complete"
        return result

    violations = {rule: [] for rule in result["rules"]}
    database = ElementTree.parse(reports[0]).getroot()
    for item in database.iter("item"):
        rule = item.findtext("category").strip("'")
        ratio = re.search(r"ratio_percent\s*:\s*([\d.]+)", ElementTree.tostring(item, encoding="unicode"))
        violations.setdefault(rule, []).append(float(ratio.group(1)) if ratio else None)
    result["windows"] = violations
    return result


# Limits by rule from the kit's rule values, for the window rules, which the log's summary leaves out.
def rule_limits():
    values = {}
    for name in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
        with open(kit_file(*name.split("/"))) as rules:
            values.update(json.load(rules).get("drc_rules", {}))
    return values


GLOBAL_RULES = {"AFil.g": ("Activ", "min"), "AFil.g1": ("Activ", "max"), "GFil.g": ("GatPoly", "min"),
                "TM1.c": ("TopMetal1", "min"), "TM1.d": ("TopMetal1", "max"),
                "TM2.c": ("TopMetal2", "min"), "TM2.d": ("TopMetal2", "max"), "LBE.i": ("LBE", "max")}
for metal in range(1, 6):
    GLOBAL_RULES[f"M{metal}.j"] = (f"Metal{metal}", "min")
    GLOBAL_RULES[f"M{metal}.k"] = (f"Metal{metal}", "max")


def rule_key(rule):
    key = rule.replace(".", "_")
    key = re.sub(r"^M[1-5]Fil_", "MFil_", key)
    key = re.sub(r"^Slt_i_\w+$", "Slt_i", key)
    return re.sub(r"^M[2-5]_", "Mn_", key)


def rule_side(rule):
    if rule in GLOBAL_RULES:
        return GLOBAL_RULES[rule][1]
    return "min" if rule.endswith((".h", ".g2")) or rule.startswith("Slt") else "max"


def limit_text(rule, runs, limits):
    side = rule_side(rule)
    if rule in GLOBAL_RULES:
        layer = GLOBAL_RULES[rule][0]
        for run_result in runs:
            if layer in run_result["global"] and side in run_result["global"][layer][1]:
                return f"{side} {run_result['global'][layer][1][side]:.0f}%"
    value = limits.get(rule_key(rule))
    return f"{side} {value * 100:.0f}%" if value is not None else ""


# Pass or fail with the figure found: the layer's density for a global rule, else the count of
# failing windows and the worst of them.
def verdict(rule, result):
    if rule not in result["rules"]:
        return "not run", ""
    side = rule_side(rule)
    if rule in GLOBAL_RULES:
        layer = GLOBAL_RULES[rule][0]
        if layer not in result["global"] or side not in result["global"][layer][1]:
            return "not reported", ""
        value, bounds = result["global"][layer]
        passed = value >= bounds[side] if side == "min" else value <= bounds[side]
        return ("pass" if passed else "fail"), f"{value:.2f}%"
    if not result["windows"]:
        return "not finished", ""
    markers = result["windows"].get(rule, [])
    if not markers:
        return "pass", ""
    ratios = [ratio for ratio in markers if ratio is not None]
    figure = f"{len(markers)} markers"
    if ratios:
        figure += f", worst {(min(ratios) if side == 'min' else max(ratios)):.2f}%"
    return "fail", figure


def table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    rows = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    rows += [" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(rows + [rule])


def main():
    parser = argparse.ArgumentParser(description="Run the kit's density rules on the GDS and on a filled copy.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each step")
    parser.add_argument("--activ", action="store_true", help="fill Activ and GatPoly as well")
    parser.add_argument("--edge-margin", type=float, default=1.0, help="um kept free of fill along the die edge")
    args = parser.parse_args()
    if not os.path.exists(args.gds):
        sys.exit(f"fill_check: {args.gds} is missing")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    lines = []
    failed = []

    # ROUTED GDS
    counts = fill_shapes(args.gds, args.top)
    lines.append(f"Fill shapes (datatype {FILL_DATATYPE}) in {args.gds}:")
    lines.append(table(["Layer", "Shapes"], [[name, count] for name, count in counts.items()]))
    lines.append("")
    routed = density(os.path.abspath(args.gds), args.top, os.path.join(work, "density_routed"), args.threads,
                     args.timeout)
    steps = [["density rules, routed GDS", routed["status"], f"{routed['seconds']:.0f}"]]

    # FILLED COPY
    # Metal and top metal fill first. Activ and GatPoly fill takes the kit's script far longer and
    # runs only when asked for.
    ringed = os.path.join(work, "ringed.gds")
    add_ring(args.gds, args.top, ringed, args.edge_margin)
    status, seconds = fill(ringed, os.path.join(work, "filled_metal.gds"), ["no_activ"],
                          os.path.join(work, "fill_metal.log"), args.timeout)
    steps.append(["metal and top metal fill", status, f"{seconds:.0f}"])
    latest = os.path.join(work, "filled_metal.gds") if status == "done" else None
    if latest and args.activ:
        status, seconds = fill(latest, os.path.join(work, "filled_all.gds"), ["no_metal", "no_topmetal"],
                              os.path.join(work, "fill_activ.log"), args.timeout)
        steps.append(["Activ and GatPoly fill", status, f"{seconds:.0f}"])
        if status == "done":
            latest = os.path.join(work, "filled_all.gds")
    elif latest:
        steps.append(["Activ and GatPoly fill", "not run (no --activ)", ""])
    filled = None
    if latest:
        strip_copy(latest, args.top, os.path.join(work, "filled.gds"))
        filled = density(os.path.join(work, "filled.gds"), args.top, os.path.join(work, "density_filled"),
                         args.threads, args.timeout)
        steps.append(["density rules, filled copy", filled["status"], f"{filled['seconds']:.0f}"])
        counts = fill_shapes(os.path.join(work, "filled.gds"), args.top)
        lines.append("Fill shapes in the filled copy, without the seal ring and TopMetal2 fill:")
        lines.append(table(["Layer", "Shapes"], [[name, count] for name, count in counts.items()]))
        lines.append("")
    failed += [step[0] for step in steps if step[1] not in ("done", "not run (no --activ)")]

    # RESULTS BY RULE
    limits = rule_limits()
    runs = [routed] + ([filled] if filled else [])
    rules = []
    for run_result in runs:
        rules += [rule for rule in run_result["rules"] if rule not in rules]
    results = []
    for rule in rules:
        row = [rule, limit_text(rule, runs, limits)]
        for run_result in runs:
            state, figure = verdict(rule, run_result)
            row += [state, figure]
            if state not in ("pass", "fail"):
                failed.append(f"{rule}: {state}")
        results.append(row)
    header = ["Rule", "Limit", "Routed", "Found"] + (["Filled", "Found"] if filled else [])
    lines.append(table(["Step", "Result", "Seconds"], steps))
    lines.append("")
    lines.append(table(header, results))
    if failed:
        lines.append("")
        lines.append("Could not be judged: " + "; ".join(failed))

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not rules:
        sys.exit("fill_check: the density rules reported no rule")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
