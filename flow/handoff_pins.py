import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Check the abstract's pins against the netlist's ports and the GDS's pin labels.")
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True, help="the platform's layer map, which names the label layers")
parser.add_argument("--top", required=True)
args = parser.parse_args()


def expand(name, width):
    if not width:
        return [name]
    high, low = (int(bound) for bound in width.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# ABSTRACT
# Pin name to its direction, use and port rectangles by layer.
pins = {}
with open(args.lef) as lef:
    text = lef.read()
macro = re.search(rf"^MACRO {re.escape(args.top)}\s*$(.*?)^END {re.escape(args.top)}\s*$", text, re.S | re.M)
if macro is None:
    sys.exit(f"pins: no macro {args.top} in {args.lef}")
for name, body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(1), re.S | re.M):
    direction = re.search(r"DIRECTION (\w+)", body)
    use = re.search(r"USE (\w+)", body)
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, [float(value) for value in words[1:5]]))
    pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)

# NETLIST
ports = {}
with open(args.netlist) as netlist:
    text = netlist.read()
module = re.search(rf"^module\s+{re.escape(args.top)}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
if module is None:
    sys.exit(f"pins: no module {args.top} in {args.netlist}")
for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", module.group(1), re.M):
    for bit in expand(name, width):
        ports[bit] = direction.upper()

# GDS LABELS
# Label layers are the map's NAME rows, which give the LEF layer that each label stands for.
label_layers = {}
with open(args.map) as layer_map:
    for line in layer_map:
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            label_layers[(int(words[2]), int(words[3]))] = words[1][:-4]
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"pins: no cell {args.top} in {args.gds}")
labels = {}
scale = layout.dbu
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer = label_layers.get((info.layer, info.datatype))
    if layer is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        labels.setdefault(text.string, []).append((layer, text.x * scale, text.y * scale))

# CHECKS
signals = {name for name, (direction, use, shapes) in pins.items() if use == "SIGNAL"}
supplies = {name for name, (direction, use, shapes) in pins.items() if use in ("POWER", "GROUND")}
faults = []
if not ports or not signals or not labels:
    faults.append(f"{len(ports)} ports, {len(signals)} signal pins and {len(labels)} labels were read")
for first, second, names in (("the netlist", "the LEF", set(ports) - signals), ("the LEF", "the netlist", signals - set(ports)),
                             ("the LEF", "the GDS", set(pins) - set(labels)), ("the GDS", "the LEF", set(labels) - set(pins))):
    if names:
        faults.append(f"{len(names)} pins in {first} but not in {second}: {' '.join(sorted(names)[:10])}")
turned = [name for name in signals & set(ports) if pins[name][0] != ports[name]]
if turned:
    faults.append(f"{len(turned)} pins differ in direction between the LEF and the netlist: {' '.join(sorted(turned)[:10])}")
astray = []
for name in set(pins) & set(labels):
    shapes = pins[name][2]
    for layer, x, y in labels[name]:
        if not any(layer == shape_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for shape_layer, box in shapes):
            astray.append(f"{name} at {x:.2f} {y:.2f} on {layer}")
if astray:
    faults.append(f"{len(astray)} GDS labels lie on no LEF port shape of their pin and layer: {'; '.join(sorted(astray)[:5])}")

layers = sorted({layer for name in labels for layer, x, y in labels[name]})
print(f"LEF {len(pins)} pins ({len(signals)} signal, {len(supplies)} supply: {' '.join(sorted(supplies))}), "
      f"netlist {len(ports)} ports, GDS {sum(len(places) for places in labels.values())} labels "
      f"of {len(labels)} names on {' '.join(layers)}")
if faults:
    sys.exit("\n".join(faults))
print("every port has a LEF pin of its direction, and every LEF pin a GDS label on one of its shapes")
