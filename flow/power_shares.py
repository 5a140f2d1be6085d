import re
from collections import Counter
from pathlib import Path

from common import CheckError, need

OTHER = "top/other"
CLOCK_KINDS = ("clock_buffer", "clock_gate")
KINDS = (*CLOCK_KINDS, "register", "logic", "macro")
# The rows must give the report's total within this share of it.
TOLERANCE = 1e-4
# Holding a register's other pins still must leave its output without switching.
HELD_SWITCHING = 1e-3


def read_table(path):
    cells = {}
    clock_pins = {}
    part = None
    with open(need(path, "share table")) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                part = line[2:]
                continue
            fields = line.split("\t")
            try:
                if part == "cells" and len(fields) == 7 and fields[0] in KINDS:
                    cells[fields[1]] = {"kind": fields[0], "master": fields[2],
                                        "power": [float(value) for value in fields[3:6]],
                                        "loads": fields[6].split()}
                elif part == "clock pins" and len(fields) == 4:
                    clock_pins[fields[0]] = [float(value) for value in fields[1:]]
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} is no share line: {line[:80]}")
    if not cells or not clock_pins:
        raise CheckError(f"{path} lists {len(cells)} cells and {len(clock_pins)} register clock pins")
    missing = [name for name, cell in cells.items() if cell["kind"] == "register" and name not in clock_pins]
    if missing:
        raise CheckError(f"{path} gives no clock-pin power for {len(missing)} registers, {missing[0]} first")
    return cells, clock_pins


# Unit of a cell that keeps its place in the hierarchy: the first part of its name, lanes together.
def named_unit(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0].replace("\\", ""))


# Synthesis and repair name most logic cells without their unit. Such a cell takes the unit that most
# of its loads belong to, loads first, so that logic counts with the unit whose registers it feeds.
# A load that is an output port, or a cell with no unit, counts for top/other, and a loop of unnamed
# logic is cut where it closes.
def attribute(cells):
    units = {}
    for name, cell in cells.items():
        unit = named_unit(name)
        if unit is not None:
            units[name] = unit
        elif cell["kind"] != "logic":
            units[name] = None if cell["kind"] in CLOCK_KINDS else OTHER
    opened = set()
    for root in cells:
        stack = [root]
        while stack:
            name = stack[-1]
            if name in units:
                stack.pop()
                continue
            opened.add(name)
            loads = cells[name]["loads"]
            waiting = [load for load in loads if load in cells and load not in units and load not in opened]
            if waiting:
                stack.extend(waiting)
                continue
            votes = Counter(OTHER if load.startswith("port:") else units.get(load) for load in loads)
            votes.pop(None, None)
            units[name] = max(sorted(votes), key=votes.get) if votes else OTHER
            stack.pop()
    return units


def shares(path, groups):
    cells, clock_pins = read_table(path)
    units = attribute(cells)

    power = Counter()
    counts = Counter()
    logic = Counter()
    logic_counts = Counter()
    masters = Counter()
    for name, cell in cells.items():
        internal, switching, leakage = cell["power"]
        kind = cell["kind"]
        counts[kind] += 1
        if kind in CLOCK_KINDS:
            power[kind] += internal + leakage
            power["clock_nets"] += switching
            masters[cell["master"]] += 1
        elif kind == "register":
            clock_pin = clock_pins[name][0]
            power["register_clock_pins"] += clock_pin
            power["register_data"] += internal - clock_pin + switching + leakage
        elif kind == "logic":
            logic[units[name]] += internal + switching + leakage
            logic_counts[units[name]] += 1
        else:
            power["srams"] += internal + switching + leakage

    # Checks against the report's groups
    total = groups["Total"]["total"]
    rows = sum(power.values()) + sum(logic.values())
    if abs(rows - total) > TOLERANCE * total:
        raise CheckError(f"the share rows of {path} add up to {1000 * rows:.6f} mW, "
                         f"and the report gives {1000 * total:.6f} mW")
    for group, parts in (("Clock", ("clock_buffer", "clock_gate", "clock_nets")),
                         ("Sequential", ("register_clock_pins", "register_data")), ("Macro", ("srams",))):
        found = sum(power[part] for part in parts)
        if abs(found - groups[group]["total"]) > TOLERANCE * total:
            raise CheckError(f"the {group.lower()} cells of {path} draw {1000 * found:.6f} mW, "
                             f"and the report's group {1000 * groups[group]['total']:.6f} mW")
    held = sum(clock_pins[name][1] for name, cell in cells.items() if cell["kind"] == "register")
    if held > HELD_SWITCHING * max(groups["Sequential"]["total"], 1e-12):
        raise CheckError(f"the registers of {path} still switch {1e6 * held:.3f} uW with their pins held")

    cell_total = total - power["srams"]
    ordered = [("Clock tree buffers and inverters", "clock_buffer"), ("Clock gates", "clock_gate"),
               ("Clock nets", "clock_nets"), ("Register clock pins", "register_clock_pins"),
               ("Register data", "register_data")]
    table = [{"row": label, "key": key, "power": power[key]} for label, key in ordered]
    table[0]["cells"] = counts["clock_buffer"]
    table[1]["cells"] = counts["clock_gate"]
    table[3]["cells"] = table[4]["cells"] = counts["register"]
    for unit in sorted(logic, key=lambda unit: (unit == OTHER, unit)):
        table.append({"row": f"Logic, {unit}", "key": f"logic:{unit}", "power": logic[unit],
                      "cells": logic_counts[unit]})
    for row in table:
        row["share_pct"] = 100 * row["power"] / cell_total
    table.append({"row": "SRAMs", "key": "srams", "power": power["srams"], "cells": counts["macro"],
                  "share_pct": 100 * power["srams"] / cell_total})
    unnamed = sum(1 for name, cell in cells.items() if cell["kind"] == "logic" and named_unit(name) is None)
    return {"rows": table, "standard_cells": cell_total, "total": total, "rows_total": rows,
            "logic_cells": counts["logic"], "unnamed_logic": unnamed,
            "clock_masters": dict(sorted(masters.items())), "table": str(Path(path))}
