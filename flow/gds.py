import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


# Via placements in the DEF's wiring, arrays counted by their size. A via is the name that follows
# a point of a wire, which needs no LEF to tell.
def def_via_count(def_path):
    keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "+", ";", "("}
    count = 0
    section = None
    with open(def_path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section and "ROUTED" in words or section and words[0] == "NEW":
                for position, word in enumerate(words[:-1]):
                    follower = words[position + 1]
                    if word == ")" and follower not in keywords and follower != ")":
                        if words[position + 2:position + 3] == ["DO"]:
                            count += int(words[position + 3]) * int(words[position + 5])
                        else:
                            count += 1
    return count


# READ THE DEF
# The technology's LEF list and map file count from the DEF's folder, so both are given in full.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.read_lef_with_def = False

# Macros take their layout from the kit's GDS, not from the LEF abstracts.
cell_layouts = []
for path in args.gds:
    cells = db.Layout()
    cells.read(path)
    cell_layouts.append(cells)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)

# CHECKS
# Every cell placed in the DEF needs a layout, and the routing needs its vias. The SRAM's own
# empty bit-cell corners are the kit's and are not looked at.
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no top cell {args.top} in {args.def_file}")
children = [layout.cell(index) for index in top.each_child_cell()]
missing = [cell.name for cell in children if cell.is_empty()]
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, among them {', '.join(sorted(missing)[:10])}")
via_count = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        via_count += instance.na * instance.nb if instance.is_regular_array() else 1
expected = def_via_count(args.def_file)
if via_count < expected or expected == 0:
    sys.exit(f"gds: {via_count} vias in the layout against {expected} in the DEF")

# WRITE
# Only the design's own top cell and what it calls go out, with no wrapper above it.
for index in list(layout.top_cells()):
    if index.cell_index() != top.cell_index():
        layout.delete_cell_rec(index.cell_index())
layout.write(args.out)
print(f"gds: {args.out}, top cell {args.top}, {len(children)} cell masters, {via_count} vias of {expected}")
