import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser(description="Check that the fast timing model is faster than the slow one at every output.")
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--transition", type=float, default=0.0, help="clock transition in ns at which tables are read")
parser.add_argument("--load", type=float, default=0.020, help="output load in pF at which tables are read")
args = parser.parse_args()

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# LIBERTY READER
# A group is (kind, arguments, attributes, subgroups); simple and complex attributes share one list.
def parse(path):
    with open(path) as library:
        text = re.sub(r"/\*.*?\*/", "", library.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = []
        subgroups = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes.append((name, value.strip('"')))
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    subgroups.append(group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    attributes.append((name, values))
            else:
                raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}")
        position += 1
        return (kind, arguments, attributes, subgroups)

    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path}: no library group")
    position = tokens.index("{") + 1
    return group("library", tokens[2:tokens.index(")")])


def attribute(group, name):
    for key, value in group[2]:
        if key == name:
            return value
    return None


def numbers(values):
    return [float(number) for value in values for number in value.split(",")]


def lookup(table, templates, point):
    template = templates.get(table[1][0]) if table[1] else None
    axes = []
    for index in ("index_1", "index_2"):
        values = attribute(table, index) or (attribute(template, index) if template else None)
        if values is not None:
            variable = attribute(template, "variable_" + index[-1]) if template else None
            axes.append((numbers(values), point[variable]))
    values = numbers(attribute(table, "values"))
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    rows, columns = axes
    width = len(columns[0])
    line = [interpolate(columns[0], values[row * width:(row + 1) * width], columns[1]) for row in range(len(rows[0]))]
    return interpolate(rows[0], line, rows[1])


# Linear between the two nearest entries, and along the end pair outside the table.
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    lower = upper - 1
    share = (x - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


# CLOCK TO OUTPUT
# Keyed by pin, clock, arc type and early or late (the model puts early times under an sdf_cond),
# with the worse of rise and fall.
def clock_arcs(path):
    library = parse(path)
    templates = {group[1][0]: group for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [args.cell]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {args.cell}")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(member for member in group[3] if member[0] == "pin")
    point = {"input_net_transition": args.transition, "related_pin_transition": args.transition,
             "total_output_net_capacitance": args.load}
    arcs = {}
    for pin in pins:
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = attribute(timing, "timing_type")
            if kind not in ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            side = "early" if attribute(timing, "sdf_cond") is not None or kind == "min_clock_tree_path" else "late"
            key = (pin[1][0], attribute(timing, "related_pin") or pin[1][0], kind, side)
            times = [lookup(table, templates, point) for table in timing[3] if table[0] in ("cell_rise", "cell_fall")]
            if not times:
                raise ValueError(f"{path}: {key} has no delay table")
            arcs[key] = max(times) if side == "late" else min(times)
    return arcs


slow = clock_arcs(args.slow)
fast = clock_arcs(args.fast)
faults = []
if set(slow) != set(fast):
    faults.append(f"arcs in one model only: {sorted(set(slow) ^ set(fast))[:5]}")
outputs = [key for key in slow if key in fast and key[2] in ("rising_edge", "falling_edge")]
trees = [key for key in slow if key in fast and key[2].endswith("clock_tree_path")]
if not outputs or not trees:
    faults.append(f"{len(outputs)} clock to output arcs and {len(trees)} clock tree paths in both models")
slower = [key for key in outputs + trees if fast[key] >= slow[key]]
if slower:
    faults.append(f"{len(slower)} arcs are not faster in the fast model, among them {slower[:5]}")

ratios = [fast[key] / slow[key] for key in outputs]
print(f"{len(outputs)} clock to output arcs at {args.transition} ns and {args.load} pF, "
      f"fast over slow {min(ratios, default=0):.2f} to {max(ratios, default=0):.2f}")
for key in sorted(trees):
    print(f"{key[1]} {key[2].replace('_', ' ')}: slow {slow[key]:.3f} ns, fast {fast[key]:.3f} ns")
worst = max(outputs, key=lambda key: slow[key], default=None)
if worst:
    print(f"latest output {worst[0]} from {worst[1]} ({worst[3]}): slow {slow[worst]:.3f} ns, fast {fast[worst]:.3f} ns")
if faults:
    sys.exit("\n".join(faults))
print("every clock to output arc and clock tree path is faster in the fast model")
