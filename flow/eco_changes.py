import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Compare the routed database before and after the ECO.")
parser.add_argument("--start", required=True, help="DEF of the frozen routed database")
parser.add_argument("--end", required=True, help="DEF after the ECO")
parser.add_argument("--cells", required=True, help="cell list of the ECO session")
parser.add_argument("--before", required=True, help="slack summary of the frozen database")
parser.add_argument("--after", required=True, help="slack summary after the ECO")
parser.add_argument("--leaves", required=True, help="latency at the changed clock leaves")
parser.add_argument("--out", required=True)
parser.add_argument("--except-list", required=True, help="names for the frozen comparison's exceptions")
parser.add_argument("--except-toml", required=True, help="the same names as a sign-off include")
args = parser.parse_args()

FILLER = re.compile(r"^sg13g2_(fill|decap)_")


# Components and each net's wiring, the latter as the text of its routing statements.
def read_def(path):
    components = {}
    wires = {}
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                name = statement[1]
                if section == "COMPONENTS":
                    master = statement[2]
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                            place = (word, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    components[name] = (master, place)
                else:
                    text = " ".join(statement)
                    at = min([position for position in (text.find("+ ROUTED"), text.find("+ FIXED"),
                                                         text.find("+ COVER")) if position >= 0], default=-1)
                    wires[name] = text[at:] if at >= 0 else ""
            statement = []
    if not components or not wires:
        sys.exit(f"eco: no components or nets read from {path}")
    return components, wires


def read_summary(path):
    slack = {}
    with open(path) as summary:
        for line in summary:
            match = re.match(r"(\S+)\s+(setup|hold)\s+worst\s+(\S+) ns\s+total\s+(\S+) ns", line)
            if match:
                slack[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    if len(slack) != 8:
        sys.exit(f"eco: {path} holds {len(slack)} of the 8 scene and check figures")
    return slack


start_components, start_wires = read_def(args.start)
end_components, end_wires = read_def(args.end)
start_cells = {name: value for name, value in start_components.items() if not FILLER.match(value[0])}
end_cells = {name: value for name, value in end_components.items() if not FILLER.match(value[0])}

session = {"added": {}, "port_buffer": [], "leaf_buffer": [], "scan": [], "reclocked": []}
with open(args.cells) as cells:
    for line in cells:
        words = line.split()
        if not words:
            continue
        if words[0] == "added":
            session["added"][words[1]] = words[2]
        elif words[0] in session and words[0] != "added":
            session[words[0]].append(line.strip()[len(words[0]) + 1:])

added = sorted(set(end_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(end_cells))
kept = sorted(set(start_cells) & set(end_cells))
moved = [name for name in kept if start_cells[name][1] != end_cells[name][1]]
resized = [name for name in kept if start_cells[name][0] != end_cells[name][0]]


def kind(name, master):
    if re.match(r"^sg13g2_s?dfr", master):
        return "flops"
    if name.startswith("eco_clock_leaf_"):
        return "clock buffers"
    if name.startswith("eco_input_"):
        return "port buffers"
    if name.startswith("eco_tie_"):
        return "tie cells"
    if name.startswith("eco_cell_"):
        return "logic"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    return "repair buffers and sizing"


kinds = {}
for name in added:
    kinds.setdefault(kind(name, end_cells[name][0]), []).append(name)

common_nets = set(start_wires) & set(end_wires)
rerouted = sorted(net for net in common_nets if start_wires[net] != end_wires[net])
new_nets = sorted(set(end_wires) - set(start_wires))
gone_nets = sorted(set(start_wires) - set(end_wires))

before = read_summary(args.before)
after = read_summary(args.after)

with open(args.out, "w") as out:
    out.write("ECO CHANGES\n")
    out.write(f"start {args.start}\nend   {args.end}\n\n")
    out.write(f"cells added            {len(added)}\n")
    for name in sorted(kinds):
        out.write(f"  {name:24s} {len(kinds[name])}\n")
    out.write(f"cells removed          {len(removed)}\n")
    out.write(f"start cells moved      {len(moved)}\n")
    out.write(f"start cells resized    {len(resized)}\n")
    out.write(f"nets rerouted          {len(rerouted)} of the start's nets\n")
    out.write(f"nets added             {len(new_nets)}\n")
    out.write(f"nets removed           {len(gone_nets)}\n\n")

    out.write("WORST SLACK, EXTRACTED, SIGN-OFF LIBERTY (ns)\n")
    out.write(f"{'scene':12s} {'check':6s} {'before':>9s} {'after':>9s} {'TNS after':>10s}\n")
    for scene in ("slow", "fast", "shift_slow", "shift_fast"):
        for check in ("setup", "hold"):
            out.write(f"{scene:12s} {check:6s} {before[(scene, check)][0]:9.3f} {after[(scene, check)][0]:9.3f} "
                      f"{after[(scene, check)][1]:10.3f}\n")
    out.write("\nCHANGED CLOCK LEAVES\n")
    with open(args.leaves) as leaves:
        out.write(leaves.read())

    out.write("\nADDED FLOPS\n")
    for name in kinds.get("flops", []):
        out.write(f"  {name} {end_cells[name][0]}\n")
    out.write("\nADDED CLOCK LEAF BUFFERS\n")
    for line in session["leaf_buffer"]:
        out.write(f"  {line}\n")
    out.write("\nADDED PORT BUFFERS\n")
    for line in session["port_buffer"]:
        out.write(f"  {line}\n")
    out.write("\nFLOPS MOVED TO ANOTHER GATED CLOCK\n")
    for line in session["reclocked"]:
        out.write(f"  {line}\n")
    out.write("\nSCAN INSERTION\n")
    for line in session["scan"]:
        out.write(f"  {line}\n")
    out.write("\nREMOVED CELLS\n")
    for name in removed:
        out.write(f"  {name} {start_cells[name][0]}\n")
    out.write("\nMOVED START CELLS\n")
    for name in moved:
        out.write(f"  {name} {start_cells[name][1]} -> {end_cells[name][1]}\n")
    out.write("\nRESIZED START CELLS\n")
    for name in resized:
        out.write(f"  {name} {start_cells[name][0]} -> {end_cells[name][0]}\n")

# EXCEPTIONS
# Removed cells move the placement, and added flops, leaf buffers and flops on another gated clock
# change the clock tree. Names are written as the netlist has them, without the DEF's escapes.
def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


with open(args.except_list, "w") as out:
    for name in removed:
        out.write(f"removed {plain(name)}\n")
    for name in kinds.get("flops", []):
        out.write(f"added_flop {plain(name)}\n")
    for name in kinds.get("clock buffers", []):
        out.write(f"added_leaf_buffer {plain(name)}\n")
    for line in session["reclocked"]:
        out.write(f"reclocked {plain(line)}\n")

# The same names as the sign-off configuration's include, which is committed as signoff/viseu_dmap_eco_frozen.toml.
groups = [("REMOVED CELLS", removed), ("ADDED FLOPS", kinds.get("flops", [])),
          ("ADDED CLOCK LEAF BUFFERS", kinds.get("clock buffers", [])), ("FLOPS ON ANOTHER GATED CLOCK", session["reclocked"])]
with open(args.except_toml, "w") as out:
    out.write("# Generated by flow/eco_changes.py from the ECO stage's change report (make eco-frozen-list).\n")
    out.write("[frozen]\nexcept = [\n")
    for title, names in groups:
        if names:
            out.write(f"  # {title}\n")
        for name in names:
            out.write(f'  "{plain(name)}",\n')
    out.write("]\n")
