import argparse
import hashlib
import random
import re
import sys

parser = argparse.ArgumentParser(description="Compare two synthesized netlists cone by cone and write the patch as Tcl.")
parser.add_argument("--base", required=True, help="netlist that the routed database was built from")
parser.add_argument("--patched", required=True, help="netlist of the changed RTL")
parser.add_argument("--routed", help="netlist of the routed database, whose unchanged nets the cones may reuse")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--liberty", required=True, help="cell library with the logic functions")
parser.add_argument("--patterns", type=int, default=6144, help="random patterns of the simulation")
parser.add_argument("--top", required=True)
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--out", required=True, help="Tcl file with the cells, nets and pins of the patch")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# Registers, clock gates and macros end a cone, ties and input ports start one.
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dl|s?lgcp)|^RM_")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}


# PIN DIRECTIONS
def read_lef(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


# CELL FUNCTIONS
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"I?Q|int_", text):
                    continue
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
                functions[(cell, pin)] = (names, compile(expression, cell, "eval"))
    return functions


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[()\[\]{};:,.#]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top, directions):
        self.inputs = []
        self.outputs = []
        self.cells = {}       # instance -> (master, {pin: net})
        self.driver = {}      # net -> (instance, pin) or ("", port)
        self.widths = {}
        words = tokens(open(path).read())
        position = 0
        module = None
        while position < len(words):
            word = words[position]
            if word == "module":
                module = words[position + 1]
                position = words.index(";", position) + 1
                continue
            if module != top:
                position += 1
                continue
            if word in ("input", "output", "wire", "inout"):
                end = words.index(";", position)
                declaration = words[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in [plain(item) for item in declaration if item != ","]:
                    if width:
                        self.widths[name] = (min(width), max(width))
                    if width:
                        high, low = width
                        bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if word == "input":
                        self.inputs.extend(bits)
                    elif word == "output":
                        self.outputs.extend(bits)
                    elif word == "inout":
                        sys.exit(f"eco: inout port {name} is not handled")
                position = end + 1
                continue
            if word == "assign":
                sys.exit(f"eco: {path} has an assign statement, which is not handled")
            if word == "endmodule":
                module = None
                position += 1
                continue
            if word in directions:
                master = word
                instance = plain(words[position + 1])
                position += 2
                if words[position] != "(":
                    sys.exit(f"eco: cannot read instance {instance} in {path}")
                pins = {}
                depth = 0
                position += 1
                while words[position] != ")" or depth > 0:
                    if words[position] == ".":
                        pin = words[position + 1]
                        start = position + 3
                        end = start
                        level = 0
                        while not (words[end] == ")" and level == 0):
                            level += {"(": 1, ")": -1}.get(words[end], 0)
                            end += 1
                        for bit, net in self.bits(master, pin, words[start:end], directions):
                            pins[bit] = net
                        position = end + 1
                    elif words[position] == ",":
                        position += 1
                    else:
                        sys.exit(f"eco: unexpected {words[position]} in instance {instance} of {path}")
                position += 2
                self.cells[instance] = (master, pins)
                continue
            position += 1
        if not self.cells:
            sys.exit(f"eco: no module {top} with cells in {path}")
        for port in self.inputs:
            self.driver[port] = ("", port)
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco: {master} has no pin {pin}")
                if direction == "OUTPUT" and net is not None:
                    if net in self.driver:
                        sys.exit(f"eco: net {net} has two drivers in {path}")
                    self.driver[net] = (instance, pin)
        self.directions = directions

    # A bus pin takes a concatenation, most significant bit first, or a bus net of its width.
    def bits(self, master, pin, words, directions):
        if pin in directions[master]:
            return [(pin, self.net_name(words))]
        width = len([name for name in directions[master] if name.startswith(pin + "[")])
        if width == 0:
            sys.exit(f"eco: {master} has no pin {pin}")
        if words and words[0] == "{":
            items = []
            current = []
            for word in words[1:-1]:
                if word == ",":
                    items.append(current)
                    current = []
                else:
                    current.append(word)
            items.append(current)
            nets = [self.net_name(item) for item in items]
        elif len(words) == 1 and plain(words[0]) in self.widths:
            low, high = self.widths[plain(words[0])]
            nets = [f"{plain(words[0])}[{index}]" for index in range(high, low - 1, -1)]
        else:
            sys.exit(f"eco: cannot read bus connection {' '.join(words)}")
        if len(nets) != width:
            sys.exit(f"eco: {len(nets)} nets on the {width} bits of {master} pin {pin}")
        return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]

    @staticmethod
    def net_name(words):
        if not words:
            return None
        if len(words) == 1:
            if re.match(r"\d+'b[01]$", words[0]):
                sys.exit(f"eco: constant {words[0]} on a pin is not handled")
            return plain(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{plain(words[0])}[{words[2]}]"
        sys.exit(f"eco: cannot read connection {' '.join(words)}")

    def master(self, instance):
        return self.cells[instance][0]

    def input_pins(self, instance):
        master, pins = self.cells[instance]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.directions[master][pin] == "INPUT" and net is not None)

    # A net's signature names the leaf or cell kind that drives it and, through buffers, the
    # signatures of the inputs; drive strengths are left out.
    def signatures(self):
        memo = {}

        def leaf(net):
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net)
            instance, pin = source
            if instance == "":
                return ("port", pin)
            master = self.master(instance)
            if SEQUENTIAL.match(master):
                return ("seq", instance, pin)
            if master in TIE:
                return ("const", TIE[master])
            return None

        def visit(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                found = leaf(net)
                if found is not None:
                    memo[net] = repr(found)
                    stack.pop()
                    continue
                instance, pin = self.driver[net]
                inputs = self.input_pins(instance)
                waiting = [input_net for _, input_net in inputs if input_net not in memo]
                if waiting:
                    if len(stack) > 200000:
                        sys.exit("eco: combinational loop in the netlist")
                    stack.extend(waiting)
                    continue
                master = self.master(instance)
                if BUFFER.match(master):
                    memo[net] = memo[inputs[0][1]]
                else:
                    kind = re.sub(r"_\d+$", "", master)
                    text = repr((kind, pin, [(input_pin, memo[input_net]) for input_pin, input_net in inputs]))
                    memo[net] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
            return memo[start]

        return visit

    # Ports and register or macro pins that a net depends on.
    def support(self, net):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            instance, pin = self.driver[net]
            if instance == "":
                leaves.add(("port", pin))
                continue
            master = self.master(instance)
            if SEQUENTIAL.match(master):
                leaves.add((instance, pin))
            elif master not in TIE:
                stack.extend(input_net for _, input_net in self.input_pins(instance))
        return leaves

    # Random simulation: every leaf takes a value of its own name, the same in both netlists, so
    # that a net whose function did not change gets the same value whatever its structure.
    def simulation(self, functions, patterns):
        memo = {}
        mask = (1 << (patterns // 3 * 3)) - 1

        # A third of the patterns hold each leaf at 1 with a probability of one half, a third with one
        # eighth and a third with seven eighths, so that wide ANDs and ORs also turn.
        third = patterns // 3

        def leaf_value(name):
            draw = random.Random(name)
            even = draw.getrandbits(third)
            sparse = draw.getrandbits(third) & draw.getrandbits(third) & draw.getrandbits(third)
            dense = draw.getrandbits(third) | draw.getrandbits(third) | draw.getrandbits(third)
            return even | sparse << third | dense << 2 * third

        def visit(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                source = self.driver.get(net)
                if source is None:
                    sys.exit(f"eco: net {net} has no driver")
                instance, pin = source
                if instance == "":
                    memo[net] = leaf_value("port " + pin)
                    stack.pop()
                    continue
                master = self.master(instance)
                if SEQUENTIAL.match(master):
                    memo[net] = leaf_value(f"seq {instance} {pin}")
                    stack.pop()
                    continue
                inputs = dict(self.input_pins(instance))
                waiting = [input_net for input_net in inputs.values() if input_net not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                if (master, pin) not in functions:
                    sys.exit(f"eco: no function for {master} pin {pin}")
                names, code = functions[(master, pin)]
                values = {name: memo[inputs[name]] for name in names}
                memo[net] = eval(code, {}, values) & mask
                stack.pop()
            return memo[start]

        return visit


directions = read_lef(args.lef)
base = Netlist(args.base, args.top, directions)
patched = Netlist(args.patched, args.top, directions)
base_signature = base.signatures()
patched_signature = patched.signatures()
functions = read_functions(args.liberty)
base_value = base.simulation(functions, args.patterns)
patched_value = patched.simulation(functions, args.patterns)
restructured = []


# A value that random patterns leave almost constant tells little, so such a net is never taken as
# unchanged on simulation alone.
least_ones = 16


def informative(value):
    ones = bin(value).count("1")
    return least_ones <= ones <= args.patterns // 3 * 3 - least_ones


# An end whose structure differs is kept only if it depends on the same leaves and simulates
# alike. A change that random patterns seldom reach, behind an address decode for example, adds or
# swaps a leaf, and the equivalence proof of the patched netlist covers the rest.
def changed(base_net, patched_net):
    if base_net is None:
        return True
    if base_signature(base_net) == patched_signature(patched_net):
        return False
    value = patched_value(patched_net)
    if base_value(base_net) == value and informative(value) and \
            base.support(base_net) == patched.support(patched_net):
        restructured.append(patched_net)
        return False
    return True


if base.inputs != patched.inputs or base.outputs != patched.outputs:
    sys.exit("eco: the two netlists have different ports")

# CHANGED ENDS
# Pins of registers, clock gates and macros, and output ports, whose cone differs.
sinks = []
new_registers = []
reclocked = []
for instance in sorted(patched.cells):
    master = patched.master(instance)
    if not SEQUENTIAL.match(master):
        continue
    if instance not in base.cells:
        if not re.match(r"^sg13g2_dfr", master):
            sys.exit(f"eco: new sequential cell {instance} ({master}) is not a flop")
        new_registers.append(instance)
        continue
    if base.master(instance) != master and re.sub(r"_\d+$", "", base.master(instance)) != re.sub(r"_\d+$", "", master):
        sys.exit(f"eco: {instance} is {base.master(instance)} in the base netlist and {master} in the patched one")
    base_pins = dict(base.input_pins(instance))
    for pin, net in patched.input_pins(instance):
        if not changed(base_pins.get(pin), net):
            continue
        if pin in CLOCK_PINS:
            if not re.match(r"^sg13g2_dfr", master):
                sys.exit(f"eco: the clock of {instance} ({master}) changed, which the patch does not handle")
            reclocked.append((instance, pin, net))
            continue
        sinks.append(("pin", instance, pin, net))
removed_registers = sorted(instance for instance in base.cells
                           if SEQUENTIAL.match(base.master(instance)) and instance not in patched.cells)
for port in patched.outputs:
    net = port
    if changed(port, net):
        sinks.append(("port", "", port, net))

# REUSED NETS
# A net inside a changed cone whose structure, buffers aside, a net of the routed database has is
# taken from there and not copied. Equal structure is asked for and not equal simulated values, which
# twice gave a patched netlist that the equivalence proof refused or could not prove. The routed
# netlist's own structure counts, because the layout's repair rebuilt logic under kept net names.
reusable = {}
if args.routed:
    routed = Netlist(args.routed, args.top, directions)
    routed_signature = routed.signatures()
    for net, (instance, pin) in sorted(routed.driver.items()):
        if instance == "" or instance.startswith("clk"):
            continue
        master = routed.master(instance)
        if SEQUENTIAL.match(master) or master in TIE:
            continue
        reusable.setdefault(routed_signature(net), net)
reused = {}


def reusable_net(net):
    return reusable.get(patched_signature(net))


# CONES
# Every cell between a changed end and its leaves is copied once, with its nets.
cells = []
nets = set()
leaves = {}
seen = set()


def collect(net):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = patched.driver.get(net)
        if source is None:
            sys.exit(f"eco: net {net} of the patched netlist has no driver")
        instance, pin = source
        if instance == "":
            leaves[net] = ("port", pin)
            continue
        master = patched.master(instance)
        if instance in new_registers:
            leaves[net] = ("new", instance, pin)
            continue
        if SEQUENTIAL.match(master):
            leaves[net] = ("seq", instance, pin)
            continue
        if master in TIE:
            leaves[net] = ("const", TIE[master])
            continue
        match = reusable_net(net)
        if match is not None:
            leaves[net] = ("routed", match)
            reused[net] = match
            continue
        nets.add(net)
        cells.append(instance)
        for _, input_net in patched.input_pins(instance):
            stack.append(input_net)


for _, instance, pin, net in sinks:
    collect(net)
for instance in new_registers:
    for pin, net in patched.input_pins(instance):
        if pin not in CLOCK_PINS:
            collect(net)

cells = sorted(set(cells))
cell_name = {instance: f"{args.prefix}cell_{index}" for index, instance in enumerate(cells)}
net_name = {net: f"{args.prefix}net_{index}" for index, net in enumerate(sorted(nets))}
for instance in new_registers:
    for pin, net in patched.cells[instance][1].items():
        if net is not None and patched.directions[patched.master(instance)][pin] == "OUTPUT":
            net_name.setdefault(net, f"{args.prefix}net_{len(net_name)}")


def tcl(text):
    return "{" + text + "}"


def end_of(net):
    if net in net_name:
        return "net " + tcl(net_name[net])
    kind = leaves[net]
    if kind[0] == "new":
        return "net " + tcl(net_name[net])
    return " ".join(tcl(item) for item in kind)


# PATCH
with open(args.out, "w") as out:
    out.write(f"# written by flow/eco_width.py from {args.patched} against {args.base}\n")
    out.write("set eco_cells {\n")
    for instance in cells:
        out.write(f"  {{{cell_name[instance]} {patched.master(instance)} {tcl(instance)}}}\n")
    out.write("}\n")
    out.write("set eco_nets {\n")
    for net in sorted(set(net_name.values())):
        out.write(f"  {tcl(net)}\n")
    out.write("}\n")

    # Each pin of a new cell is either on a new net or on a leaf, which the session finds in the
    # routed database.
    out.write("set eco_pins {\n")
    for instance in cells:
        master, pins = patched.cells[instance]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if patched.directions[master][pin] == "OUTPUT":
                out.write(f"  {{{cell_name[instance]} {pin} net {tcl(net_name[net])}}}\n")
            else:
                out.write(f"  {{{cell_name[instance]} {pin} {end_of(net)}}}\n")
    out.write("}\n")

    out.write("set eco_flops {\n")
    for instance in new_registers:
        master, pins = patched.cells[instance]
        out.write(f"  {{{tcl(instance)} {master}}}\n")
    out.write("}\n")
    out.write("set eco_flop_pins {\n")
    for instance in new_registers:
        master, pins = patched.cells[instance]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if pin in CLOCK_PINS:
                source = patched.driver.get(net)
                out.write(f"  {{{tcl(instance)} {pin} clock {tcl(source[0])} {tcl(source[1])}}}\n")
            elif patched.directions[master][pin] == "OUTPUT":
                out.write(f"  {{{tcl(instance)} {pin} net {tcl(net_name[net])}}}\n")
            elif pin == "D":
                out.write(f"  {{{tcl(instance)} {pin} {end_of(net)}}}\n")
            else:
                out.write(f"  {{{tcl(instance)} {pin} sibling {end_of(net)}}}\n")
    out.write("}\n")

    # A register whose RTL name now stands for a bit of another clock moves to that clock.
    out.write("set eco_reclocked {\n")
    for instance, pin, net in reclocked:
        source = patched.driver.get(net)
        out.write(f"  {{{tcl(instance)} {pin} clock {tcl(source[0])} {tcl(source[1])}}}\n")
    out.write("}\n")

    out.write("set eco_sinks {\n")
    for kind, instance, pin, net in sinks:
        out.write(f"  {{{kind} {tcl(instance)} {tcl(pin)} {end_of(net)}}}\n")
    out.write("}\n")

with open(args.report, "w") as report:
    report.write(f"base      {args.base}\npatched   {args.patched}\n\n")
    report.write(f"changed ends       {len(sinks)}\n")
    report.write(f"same function      {len(restructured)} ends that differ in structure alone\n")
    report.write(f"new registers      {len(new_registers)}\n")
    report.write(f"other clock        {len(reclocked)} registers\n")
    report.write(f"removed registers  {len(removed_registers)}\n")
    report.write(f"cells to copy      {len(cells)}\n")
    report.write(f"leaf nets          {len(leaves)}\n")
    report.write(f"reused nets        {len(reused)} of the routed database, same structure\n\n")
    for kind, instance, pin, net in sinks:
        report.write(f"changed {kind:4s} {instance}{'/' if instance else ''}{pin}\n")
    for instance in new_registers:
        report.write(f"new     {patched.master(instance)} {instance}\n")
    for instance, pin, net in reclocked:
        report.write(f"clock   {instance}/{pin} from {patched.driver.get(net)[0] or net}\n")
    for instance in removed_registers:
        report.write(f"gone    {base.master(instance)} {instance}\n")
    report.write("\ncopied cells by master\n")
    counts = {}
    for instance in cells:
        counts[patched.master(instance)] = counts.get(patched.master(instance), 0) + 1
    for master in sorted(counts):
        report.write(f"  {master:20s} {counts[master]}\n")
print(f"eco: {len(sinks)} changed ends, {len(new_registers)} new registers, {len(cells)} cells to copy, "
      f"{len(leaves)} leaf nets")
