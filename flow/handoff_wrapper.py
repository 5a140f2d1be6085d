import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a chip top that instantiates the hard macro once.")
parser.add_argument("--netlist", required=True, help="the macro's own netlist")
parser.add_argument("--block", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# BLOCK PORTS
with open(args.netlist) as netlist:
    text = netlist.read()
module = re.search(rf"^module\s+{re.escape(args.block)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if module is None:
    sys.exit(f"wrapper: no module {args.block} in {args.netlist}")
names = [name.strip() for name in module.group(1).split(",")]
declarations = {}
for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", module.group(2), re.M):
    declarations[name] = (direction, width)
undeclared = [name for name in names if name not in declarations]
if not names or undeclared:
    sys.exit(f"wrapper: {len(names)} ports in the header of {args.block}, undeclared: {' '.join(undeclared[:10])}")

# CHIP TOP
lines = [f"// Written by flow/handoff_wrapper.py from {args.netlist}.", f"module {args.top} ("]
lines.append(",\n".join(f"    {name}" for name in names) + ");")
for name in names:
    direction, width = declarations[name]
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
lines.append("")
lines.append(f"  {args.block} {args.instance} (")
lines.append(",\n".join(f"    .{name}({name})" for name in names) + ");")
lines.append("endmodule")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"wrapper: {args.out}, {args.top} with one {args.block} and {len(names)} ports")
