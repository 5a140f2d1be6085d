#!/usr/bin/env python3
import argparse
import collections
import re
import subprocess
import sys

UTILIZATION = 0.53
ASPECT = 1.6
CHANNEL = 80.0
GAP = 20.0
CHAINS = {"clk_dmap": [0, 1, 2, 3, 4, 5, 6], "hclk": [7]}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
CLOCK_PORTS = {"clk_dmap", "hclk", "dmap_rst_n", "hresetn"}

failures = []

# Checks that may fail as listed misses, by the start of their failure message
LISTED_MISSES = {"utilization": "utilization at the floorplan"}


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def plain(name):
    return name.replace("\\", "")


# SETTINGS
def read_settings(path, names=None):
    names = names or ["core_utilization", "core_aspect", "sram_channel", "sram_gap", "sram_halo", "sram_master",
             "cell_banks", "prior_banks", "scan_domains", "scan_map", "max_route_layer", "min_route_layer",
             "tech_lef", "cell_lef", "sram_lef"]
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[string map {{\\n " "}} [set {name}]]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


# LEF
def read_lef(paths):
    macros = {}
    vias = {}
    for path in paths:
        macro = pin = via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif words[0] == "VIA" and macro is None and len(words) > 1:
                    via = vias.setdefault(words[1], set())
                elif words[0] == "LAYER" and via is not None and macro is None:
                    via.add(words[1])
                elif words[0] == "END" and len(words) > 1 and via is not None and macro is None:
                    via = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
    return macros, vias


# DEF
def statements(lines):
    text = " ".join(lines)
    for part in text.split(";"):
        words = part.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_layers": set(), "net_layers": set(), "net_vias": set(), "text_layers": set()}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            for layer in ("TopMetal2", "TopVia2"):
                if layer in line:
                    design["text_layers"].add(layer)
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    scale = design["dbu"]
    for words in statements(body):
        if section == "COMPONENTS":
            name, master = plain(words[0]), words[1]
            status = x = y = orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    x, y, orient = float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5]
            design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
        elif section == "PINS":
            name = plain(words[0])
            pin = {"layers": set(), "x": None, "y": None, "use": "SIGNAL", "direction": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].add(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["x"], pin["y"] = float(words[index + 2]) / scale, float(words[index + 3]) / scale
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
            design["pins"][name] = pin
        elif section == "NETS":
            name = plain(words[0])
            members = []
            index = 1
            while index < len(words) and words[index] == "(":
                members.append((plain(words[index + 1]), plain(words[index + 2])))
                index += 4
            design["nets"][name] = members
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    design["net_layers"].add(words[position + 1])
                elif word == ")" and position + 1 < len(words) and re.match(r"[A-Za-z]", words[position + 1]) \
                        and words[position + 1] not in ("NEW", "+"):
                    design["net_vias"].add(words[position + 1])
        elif section == "SPECIALNETS":
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    design["special_layers"].add(words[position + 1])
        elif section == "BLOCKAGES":
            if words[0] == "PLACEMENT" and "RECT" in words:
                numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                design["blockages"].append({"soft": "+ SOFT" in " ".join(words), "box": numbers[:4]})


def row_spans(design):
    scale = design["dbu"]
    spans = []
    for row in design["rows"]:
        x, y = float(row[3]) / scale, float(row[4]) / scale
        spans.append((x, y, x + int(row[7]) * float(row[11]) / scale))
    return spans


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
def check_settings(settings):
    if abs(float(settings["core_utilization"]) - UTILIZATION) > 1e-9:
        fail(f"settings: core_utilization is {settings['core_utilization']}, the target is {UTILIZATION}")
    if abs(float(settings["core_aspect"]) - ASPECT) > 0.05:
        fail(f"settings: core_aspect is {settings['core_aspect']}, the target is {ASPECT}")
    if abs(float(settings["sram_channel"]) - CHANNEL) > 1e-9 or abs(float(settings["sram_gap"]) - GAP) > 1e-9:
        fail(f"settings: channel {settings['sram_channel']} and gap {settings['sram_gap']}, the plan has {CHANNEL} and {GAP}")
    if float(settings["sram_halo"]) <= 0:
        fail("settings: the SRAMs have no keep-out")
    if settings["max_route_layer"] != "Metal5" or settings["min_route_layer"] != "Metal2":
        fail(f"settings: signals route on {settings['min_route_layer']} to {settings['max_route_layer']}, not Metal2 to Metal5")
    domains = {clock: [int(chain) for chain in re.findall(r"\d+", chains)] for clock, chains in
               re.findall(r"(\S+)\s+\{([^}]*)\}", settings["scan_domains"])}
    if domains != CHAINS:
        fail(f"settings: scan chains {domains}, the plan has {CHAINS}")


def utilization(design, macros):
    rows = row_spans(design)
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)
    area = 0.0
    for component in design["components"].values():
        width, height = macros[component["master"]]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return core, area / core_area


def check_floorplan_utilization(floorplan, macros):
    core, value = utilization(floorplan, macros)
    print(f"utilization at the floorplan: {100 * value:.2f} %")
    if abs(value - UTILIZATION) > 0.005:
        fail(f"utilization at the floorplan is {100 * value:.2f} %, the target is {100 * UTILIZATION:.0f} %")
    width, height = core[2] - core[0], core[3] - core[1]
    print(f"core: {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    if abs(width / height - ASPECT) > 0.05:
        fail(f"core aspect is {width / height:.3f}, the target is {ASPECT}")


def sram_pin_edge(master):
    low = high = 0
    height = master["size"][1]
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for rect in pin["rects"]:
            if rect[3] <= height / 4:
                low += 1
            elif rect[1] >= 3 * height / 4:
                high += 1
    return "bottom" if low and not high else "top" if high and not low else None


def check_macros(design, macros, settings, core):
    master_name = settings["sram_master"]
    master = macros[master_name]
    srams = {name: component for name, component in design["components"].items() if component["master"] == master_name}
    stacks = {"west": {}, "east": {}}
    for name, component in srams.items():
        side = "west" if re.fullmatch(settings["cell_banks"].replace("*", ".*"), name) else \
            "east" if re.fullmatch(settings["prior_banks"].replace("*", ".*"), name) else None
        bank = re.search(r"store[^0-9]*([0-9]+)", name)
        if side is None or bank is None:
            fail(f"macros: {name} is neither a cell nor a prior bank")
            continue
        stacks[side][int(bank.group(1))] = component
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            fail(f"macros: {name} is not placed")
    edge = sram_pin_edge(master)
    if edge is None:
        fail("macros: the SRAM's pins are not on one long edge")
        return []
    facing = {}
    for orient in ("N", "FS", "S", "FN"):
        flipped = orient in ("FS", "S")
        facing[orient] = "down" if (edge == "bottom") != flipped else "up"
    boxes = []
    for side, banks in stacks.items():
        if sorted(banks) != [0, 1, 2, 3]:
            fail(f"macros: the {side} stack has banks {sorted(banks)}")
            continue
        box = {bank: box_of(component, macros) for bank, component in banks.items()}
        boxes += box.values()
        for bank, want in ((0, "down"), (1, "up"), (2, "down"), (3, "up")):
            orient = banks[bank]["orient"]
            if facing.get(orient) != want:
                fail(f"macros: {side} bank {bank} is {orient}, so its pins face {facing.get(orient, 'sideways')}, not {want}")
        if abs(box[0][3] - core[3]) > 0.01:
            fail(f"macros: {side} bank 0 top is at {box[0][3]:.2f}, the core top at {core[3]:.2f}")
        for bank in range(4):
            x_edge = box[bank][0] - core[0] if side == "west" else core[2] - box[bank][2]
            if abs(x_edge) > 0.01:
                fail(f"macros: {side} bank {bank} is {x_edge:.2f} um off the core's {side} edge")
        for upper, lower, space, what in ((0, 1, CHANNEL, "channel"), (1, 2, GAP, "gap"), (2, 3, CHANNEL, "channel")):
            measured = box[upper][1] - box[lower][3]
            if abs(measured - space) > 0.01:
                fail(f"macros: {side} {what} between banks {upper} and {lower} is {measured:.2f} um, not {space}")
    return boxes


def check_keepouts(design, macros, settings, sram_boxes):
    halo = float(settings["sram_halo"])
    cells = 0
    near = []
    gaps = [block["box"] for block in design["blockages"] if not block["soft"]]
    for name, component in design["components"].items():
        if component["master"] == settings["sram_master"] or component["x"] is None:
            continue
        cells += 1
        box = box_of(component, macros)
        for sram in sram_boxes:
            grown = (sram[0] - halo + 0.001, sram[1] - halo + 0.001, sram[2] + halo - 0.001, sram[3] + halo - 0.001)
            if overlap(box, grown):
                near.append(name)
                break
        else:
            for gap in gaps:
                if overlap(box, (gap[0] + 0.001, gap[1] + 0.001, gap[2] - 0.001, gap[3] - 0.001)):
                    near.append(name)
                    break
    if near:
        fail(f"keep-outs: {len(near)} cells within {halo} um of an SRAM or in a blocked gap, such as {near[0]}")
    if len(gaps) < 2:
        fail("keep-outs: the gaps between the pairs are not blocked")
    return cells


def check_pins(design, sram_boxes):
    die = [value / design["dbu"] for value in design["die"]]
    stack_bottom = min(box[1] for box in sram_boxes)
    west_inner = max(box[2] for box in sram_boxes if box[0] < (die[0] + die[2]) / 2)
    east_inner = min(box[0] for box in sram_boxes if box[0] > (die[0] + die[2]) / 2)
    counts = collections.Counter()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            fail(f"pins: {name} is not placed")
            continue
        if not pin["layers"] <= PIN_LAYERS:
            fail(f"pins: {name} is on {sorted(pin['layers'])}")
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith("cell_"):
            side = "west"
            good = abs(pin["x"] - die[0]) < 1 and pin["y"] < stack_bottom
        elif base.startswith(("prior_", "llr_")):
            side = "east"
            good = abs(pin["x"] - die[2]) < 1 and pin["y"] < stack_bottom
        else:
            side = "north"
            good = abs(pin["y"] - die[3]) < 1 and west_inner < pin["x"] < east_inner
        counts[side] += 1
        if not good:
            fail(f"pins: {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the {side} edge where the plan puts it")
    print("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))
    for net in ("VDD", "VSS"):
        pin = design["pins"].get(net)
        if pin is None or pin["layers"] != {"TopMetal1"}:
            fail(f"grid: {net} has no pins on TopMetal1 alone")


def check_layers(design, vias):
    if design["text_layers"]:
        fail(f"layers: the layout uses {sorted(design['text_layers'])}")
    above = design["net_layers"] - SIGNAL_LAYERS
    if above:
        fail(f"layers: signal wires on {sorted(above)}")
    for via in design["net_vias"]:
        layers = vias.get(via, set())
        if layers - SIGNAL_LAYERS - {"Cont", "Via1", "Via2", "Via3", "Via4"}:
            fail(f"layers: signal via {via} reaches {sorted(layers)}")
    print("grid layers: " + " ".join(sorted(design["special_layers"])))
    if "Metal5" not in design["special_layers"] or "TopMetal1" not in design["special_layers"]:
        fail("grid: no Metal5 or TopMetal1 straps")


def check_chains(design, macros, settings):
    scan_flops = set(settings["scan_map"].split()[1::2])
    plain_flops = set(settings["scan_map"].split()[0::2])
    pin_net = {}
    loads = collections.defaultdict(list)
    drivers = {}
    port_nets = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                port_nets[pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            pin_net[(inst, pin)] = net
            master = macros[design["components"][inst]["master"]]
            if master["pins"][pin]["direction"] == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return macros[design["components"][inst]["master"]]

    def inputs_of(inst):
        return [name for name, pin in master_of(inst)["pins"].items()
                if pin["direction"] == "INPUT" and pin["use"] in ("SIGNAL", "CLOCK")]

    def source(net):
        for _ in range(100):
            if net not in drivers:
                return ("none", None)
            inst, pin = drivers[net]
            if inst == "PIN":
                return ("port", pin)
            if design["components"][inst]["master"] in scan_flops:
                return ("flop", inst)
            pins = inputs_of(inst)
            if "CLK" in pins:
                net = pin_net.get((inst, "CLK"))
            elif len(pins) == 1:
                net = pin_net.get((inst, pins[0]))
            else:
                return ("cell", inst)
        return ("none", None)

    flops = [name for name, component in design["components"].items() if component["master"] in scan_flops]
    leftover = [name for name, component in design["components"].items() if component["master"] in plain_flops]
    if leftover:
        fail(f"chains: {len(leftover)} flops are not scan flops, such as {leftover[0]}")
    clock = {}
    for flop in flops:
        kind, name = source(pin_net.get((flop, "CLK")))
        clock[flop] = name if kind == "port" else None

    def first_stage(flop):
        q = pin_net.get((flop, "Q"))
        sinks = [(inst, pin) for inst, pin in loads.get(q, []) if pin != "SCD"]
        if len(sinks) != 1 or sinks[0][1] != "D" or sinks[0][0] not in clock:
            return False
        if clock[sinks[0][0]] != clock[flop]:
            return False
        kind, name = source(pin_net.get((flop, "D")))
        if kind == "flop":
            return clock[name] != clock[flop]
        if kind == "cell" and "tie" in design["components"][name]["master"]:
            return source(pin_net.get((flop, "RESET_B")))[0] == "port"
        return False

    def follow(net, seen):
        found = []
        ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
        for inst, pin in loads.get(net, []):
            component = design["components"][inst]
            if component["master"] in scan_flops:
                if pin == "SCD":
                    found.append(("flop", inst))
            elif len(inputs_of(inst)) == 1 and inst not in seen:
                seen.add(inst)
                outputs = [name for name, p in master_of(inst)["pins"].items() if p["direction"] == "OUTPUT"]
                for output in outputs:
                    if (inst, output) in pin_net:
                        found += follow(pin_net[(inst, output)], seen)
        found += [("port", port) for port in ports if port.startswith("scan_out")]
        return found

    on_chain = set()
    lengths = {}
    for domain, chains in CHAINS.items():
        for chain in chains:
            net = port_nets.get(f"scan_in[{chain}]")
            members = []
            end = None
            for _ in range(len(flops) + 1):
                if net is None:
                    break
                found = follow(net, set())
                flops_next = [name for kind, name in found if kind == "flop"]
                ports_next = [name for kind, name in found if kind == "port"]
                if len(flops_next) > 1:
                    fail(f"chains: chain {chain} forks at {flops_next[:2]}")
                    break
                if flops_next:
                    members.append(flops_next[0])
                    net = pin_net.get((flops_next[0], "Q"))
                    continue
                end = ports_next[0] if ports_next else None
                break
            lengths[chain] = len(members)
            on_chain.update(members)
            if end != f"scan_out[{chain}]":
                fail(f"chains: chain {chain} from scan_in[{chain}] ends at {end}, not scan_out[{chain}]")
            wrong = [member for member in members if clock.get(member) != domain]
            if wrong:
                fail(f"chains: chain {chain} holds {len(wrong)} flops off {domain}, such as {wrong[0]} on {clock.get(wrong[0])}")
            if members and first_stage(members[-1]):
                fail(f"chains: chain {chain} ends on the synchronizer stage {members[-1]}")
        sizes = [lengths[chain] for chain in chains]
        if sizes and max(sizes) - min(sizes) > 2:
            fail(f"chains: {domain} chains are not balanced: {sizes}")
    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        fail(f"chains: {len(missing)} scan flops are on no chain, such as {missing[0]}")
    print("chains: " + " ".join(f"{chain}:{length}" for chain, length in sorted(lengths.items())))


def main():
    parser = argparse.ArgumentParser(description="Holds a layout to the floorplan and scan targets.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of a placed, stitched layout")
    parser.add_argument("--listed-miss", action="append", default=[], choices=sorted(LISTED_MISSES),
                        help="a check that fails as a listed miss; it fails the run only if it passes")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros, vias = read_lef([settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]])
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    check_settings(settings)
    check_floorplan_utilization(floorplan, macros)
    core, value = utilization(placed, macros)
    print(f"utilization as placed: {100 * value:.2f} %")
    sram_boxes = check_macros(placed, macros, settings, core)
    if sram_boxes:
        cells = check_keepouts(placed, macros, settings, sram_boxes)
        print(f"cells: {cells}")
        check_pins(placed, sram_boxes)
    check_layers(placed, vias)
    check_chains(placed, macros, settings)

    missed = [message for message in failures
              if any(message.startswith(LISTED_MISSES[name]) for name in args.listed_miss)]
    for name in args.listed_miss:
        if not any(message.startswith(LISTED_MISSES[name]) for message in missed):
            fail(f"{name} passed but is listed as a miss")
    for message in missed:
        print(f"check_floorplan: a listed miss: {message}")
    others = len(failures) - len(missed)
    if others:
        print(f"check_floorplan: {others} failures, {len(missed)} listed misses")
        return 1
    print(f"check_floorplan: pass, {len(missed)} listed misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
