#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

SIDE_ORDER = ["north", "east", "south", "west"]


def fail(message):
    sys.exit(f"pin_table: {message}")


# DEF PINS
# Rectangles of a pin's shapes under its placement orientation, relative to its placed point.
def orient_rect(rect, orient):
    x1, y1, x2, y2 = rect
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orient not in transforms:
        fail(f"unknown pin orientation {orient}")
    corners = [transforms[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(point[0] for point in corners)
    ys = sorted(point[1] for point in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_def(path):
    try:
        with open(path) as design:
            text = design.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    entries = [entry.split() for entry in section.group(2).split(";") if entry.split()]
    if len(entries) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and lists {len(entries)}")
    pins = {}
    for words in entries:
        if words[0] != "-":
            fail(f"unparsed pin entry in {path}: {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        fields = " ".join(words)
        use = re.search(r"\+ USE (\w+)", fields)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", fields)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", fields)
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields)
        if not (direction and place and shapes):
            fail(f"pin {name} in {path} has no direction, placement or shape")
        if fields.count("+ PORT") > 1:
            fail(f"pin {name} has more than one port")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        rects = []
        for layer, *corners in shapes:
            x1, y1, x2, y2 = orient_rect([int(value) for value in corners], place.group(3))
            rects.append((layer, (origin_x + x1) / dbu, (origin_y + y1) / dbu,
                          (origin_x + x2) / dbu, (origin_y + y2) / dbu))
        pins[name] = {"direction": direction.group(1), "rects": rects}
    if len(pins) == 0:
        fail(f"{path} has no signal pins")
    return die, pins


# Side, layer and the centre along the edge, from the lower-left corner of the die.
def edge_position(name, pin, die):
    left, bottom, right, top = die
    sides = set()
    layers = set()
    centres = []
    for layer, x1, y1, x2, y2 in pin["rects"]:
        layers.add(layer)
        touches = {"west": abs(x1 - left) < 1e-3, "east": abs(x2 - right) < 1e-3,
                   "south": abs(y1 - bottom) < 1e-3, "north": abs(y2 - top) < 1e-3}
        touched = [side for side, hit in touches.items() if hit]
        if len(touched) != 1:
            fail(f"pin {name} does not sit on exactly one die edge")
        sides.add(touched[0])
        if touched[0] in ("north", "south"):
            centres.append((x1 + x2) / 2 - left)
        else:
            centres.append((y1 + y2) / 2 - bottom)
    if len(sides) != 1 or len(layers) != 1:
        fail(f"pin {name} has shapes on more than one edge or layer")
    return sides.pop(), layers.pop(), sum(centres) / len(centres)


# LEF CROSS-CHECK
def read_lef_pins(path, top):
    try:
        with open(path) as lef:
            lines = lef.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    pins = {}
    macro = pin = layer = None
    found = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            found = found or macro == top
        elif macro != top:
            continue
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            pins[words[1].replace("\\", "")] = pin
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pin["rects"].append((layer, *[float(value) for value in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1].replace("\\", "") in pins:
            pin = None
    if not found:
        fail(f"{path} has no macro {top}")
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def compare_lef(lef_pins, def_pins, die):
    faults = []
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            faults.append(f"{name} is in the DEF but not in the LEF")
            continue
        if name not in def_pins:
            faults.append(f"{name} is in the LEF but not in the DEF")
            continue
        lef, design = lef_pins[name], def_pins[name]
        if lef["direction"] != design["direction"]:
            faults.append(f"{name} is {lef['direction']} in the LEF and {design['direction']} in the DEF")
        expected = sorted((layer, round(x1 - die[0], 3), round(y1 - die[1], 3), round(x2 - die[0], 3),
                           round(y2 - die[1], 3)) for layer, x1, y1, x2, y2 in design["rects"])
        found = sorted((layer, *[round(value, 3) for value in corners]) for layer, *corners in lef["rects"])
        if expected != found:
            faults.append(f"{name} has {found} in the LEF and {expected} in the DEF")
    return faults


# PORT BUDGETS
# Each SDC runs in a plain Tcl interpreter whose timing commands only record their arguments. A
# command that is not modelled here stops the run, so a new kind of constraint is never skipped.
SDC_MODEL = r"""
set records {}
set clocks {}
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  dict set ::clocks $name [lindex $args [expr {[lsearch $args -period] + 1}]]
  foreach object [lindex $args end] {
    lappend ::records [list clock $name both [dict get $::clocks $name] {*}$object]
  }
}
proc get_ports {patterns} {return [lmap pattern $patterns {list port $pattern}]}
proc get_cells {patterns} {return [lmap pattern $patterns {list cell $pattern}]}
proc get_clocks {names} {return $names}
proc all_clocks {} {return [dict keys $::clocks]}
proc all_inputs {} {return {}}
proc all_outputs {} {return {}}
proc get_property {object property} {
  if {$property ne "period"} {
    error "property $property is not modelled"
  }
  return [dict get $::clocks $object]
}
proc at_mean_arrival {clock} {return [list -clock $clock]}
proc port_delay {kind arguments} {
  set clock {}
  set side both
  set values {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock {set clock [lindex $arguments [incr i]]}
      -reference_pin {incr i}
      -max - -min {set side [string range $word 1 end]}
      -add_delay {}
      default {
        if {[string match -* $word]} {
          error "option $word is not modelled"
        }
        lappend values $word
      }
    }
  }
  lassign $values delay objects
  foreach object $objects {
    lappend ::records [list $kind $clock $side $delay {*}$object]
  }
}
proc set_input_delay {args} {port_delay input $args}
proc set_output_delay {args} {port_delay output $args}
proc set_max_delay {args} {
  foreach object [lindex $args [expr {[lsearch $args -from] + 1}]] {
    lappend ::records [list max_delay {} max [lindex $args 0] {*}$object]
  }
}
foreach command {set_case_analysis set_clock_uncertainty set_timing_derate set_driving_cell set_load set_false_path} {
  proc $command {args} {}
}

# The sign-off's SDC procedures are not read. at_mean_arrival is modelled above as the clock that a
# budget counts from.
rename source tcl_source
proc source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    uplevel 1 [list tcl_source $path]
  }
}
proc unknown {args} {error "command [lindex $args 0] is not modelled"}
"""


def read_sdc(path):
    script = SDC_MODEL + f"""
if {{[catch {{source {{{path}}}}} message]}} {{
  puts stderr $message
  exit 1
}}
foreach record $records {{
  puts [join $record "\\t"]
}}
"""
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run tclsh: {error.strerror}")
    if result.returncode != 0:
        fail(f"cannot read {path}: {result.stderr.strip()}")
    records = [line.split("\t") for line in result.stdout.splitlines()]
    if not any(record[0] == "clock" for record in records):
        fail(f"{path} creates no clock")
    return records


def pattern_regex(pattern):
    pattern = pattern.replace("\\", "")
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + "$")


# Budget text and clocks of every port in one mode.
def port_budgets(mode, records, names):
    delays = {name: {} for name in names}
    clocks = {name: [] for name in names}
    for kind, clock, side, delay, object_kind, pattern in records:
        if object_kind != "port":
            continue
        matches = [name for name in names if pattern_regex(pattern).match(name)]
        if not matches:
            fail(f"port pattern {pattern} of the {mode} constraints matches no pin of the layout")
        for name in matches:
            if kind == "clock":
                delays[name][("clock", clock)] = {"max": "clock"}
            elif kind == "max_delay":
                delays[name][("max_delay", "")] = {"max": float(delay)}
            else:
                entry = delays[name].setdefault((kind, clock), {})
                for bound in (["max", "min"] if side == "both" else [side]):
                    entry[bound] = float(delay)
            if clock and clock not in clocks[name]:
                clocks[name].append(clock)

    budgets = {}
    for name in names:
        if not delays[name]:
            fail(f"port {name} has no budget in the {mode} constraints")
        parts = []
        for (kind, clock), bounds in delays[name].items():
            if kind == "clock":
                parts.append("clock")
                continue
            text = f"{bounds.get('max', 0.0):.2f}"
            if bounds.get("min", 0.0) != 0.0:
                text += f" (min {bounds['min']:.2f})"
            if kind == "max_delay":
                text += " max delay"
            elif len([key for key in delays[name] if key[0] == kind]) > 1:
                text += f" {clock}"
            parts.append(text)
        budgets[name] = ", ".join(parts)
    return budgets, clocks


# TABLE
def bus_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Bits of one bus form a row while they follow each other on the edge with no other pin between
# and their indices step by one in one direction.
def group_rows(pins):
    rows = []
    for side in SIDE_ORDER:
        edge = sorted((pin for pin in pins if pin["side"] == side), key=lambda pin: pin["offset"])
        for pin in edge:
            base, bit = bus_bit(pin["name"])
            row = rows[-1] if rows else None
            same = row is not None and row["side"] == side and row["base"] == base and bit is not None \
                and row["bits"][-1] is not None and all(row[key] == pin[key] for key in row["keys"])
            if same:
                step = bit - row["bits"][-1]
                if abs(step) == 1 and (len(row["bits"]) == 1 or step == row["bits"][-1] - row["bits"][-2]):
                    row["bits"].append(bit)
                    row["last"] = pin["offset"]
                    continue
            keys = [key for key in pin if key not in ("name", "offset")]
            rows.append(dict(pin, base=base, bits=[bit], first=pin["offset"], last=pin["offset"], keys=keys))
    for row in rows:
        if len(row["bits"]) > 1:
            row["name"] = f"{row['base']}[{row['bits'][0]}:{row['bits'][-1]}]"
    return rows


def rst_table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append(" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Print the macro's signal pins as a reStructuredText table.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="constraints of one mode, the main mode first")
    parser.add_argument("--lef", help="abstract LEF of the macro, checked against the DEF's pins")
    parser.add_argument("--top", default="viseu_dmap")
    args = parser.parse_args()

    die, def_pins = read_def(args.def_file)
    names = sorted(def_pins)

    if args.lef:
        faults = compare_lef(read_lef_pins(args.lef, args.top), def_pins, die)
        if faults:
            for fault in faults[:20]:
                print(f"pin_table: {fault}", file=sys.stderr)
            fail(f"{len(faults)} pins differ between {args.lef} and {args.def_file}")
        print(f"pin_table: {len(def_pins)} signal pins agree with {args.lef}", file=sys.stderr)

    modes = []
    domains = {name: [] for name in names}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if not path:
            fail(f"--sdc {entry} is not MODE=FILE")
        budgets, clocks = port_budgets(mode, read_sdc(path), names)
        modes.append((mode, budgets))
        for name in names:
            domains[name] += [clock for clock in clocks[name] if clock not in domains[name]]

    directions = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
    pins = []
    for name in names:
        side, layer, offset = edge_position(name, def_pins[name], die)
        pin = {"name": name, "side": side, "layer": layer, "offset": offset,
               "direction": directions.get(def_pins[name]["direction"], def_pins[name]["direction"]),
               "domain": ", ".join(domains[name]) or "none"}
        for mode, budgets in modes:
            pin["budget " + mode] = budgets[name]
        pins.append(pin)

    header = ["Pin", "Side", "Layer", "First (um)", "Last (um)", "Direction", "Clock"] + \
        [f"Budget {mode.replace('_', ' ')} (ns)" for mode, _ in modes]
    lines = []
    for row in group_rows(pins):
        lines.append([row["name"], row["side"], row["layer"], f"{row['first']:.2f}", f"{row['last']:.2f}",
                      row["direction"], row["domain"]] + [row["budget " + mode] for mode, _ in modes])
    sources = ", ".join([args.def_file] + [entry.partition("=")[2] for entry in args.sdc])
    print(f".. Generated by flow/pin_table.py from {sources}.")
    print()
    print(rst_table(header, lines))


if __name__ == "__main__":
    main()
