#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Names that the layout stages give the cells they add, first match wins.
CLASSES = [
    ("scan enable tree", r"scan_en_tree_"),
    ("port buffers", r"(input|output)\d+$"),
    ("design repair buffers", r"(fanout|load_slew|max_cap|max_length|wire|split)\d+$"),
    ("setup repair", r"(rebuffer|remap|clone|gate_clone|sizeup)\d+$"),
    ("clock tree buffers", r"(clkbuf|clkload|cts)_"),
    ("antenna diodes", r"ANTENNA_"),
    ("hold delay cells", r"hold\d+$"),
]
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")


def plain(name):
    return name.replace("\\", "")


def read_netlist_cells(path):
    cells = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.add(plain(match.group(2)))
    if not cells:
        sys.exit(f"cell_classes: no cells read from {path}")
    return cells


def read_def(path):
    components = {}
    nets = []
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                components[plain(statement[1])] = statement[2]
            else:
                nets.append([(plain(statement[i + 1]), statement[i + 2])
                             for i, word in enumerate(statement) if word == "(" and statement[i + 1] != "PIN"])
            statement = []
    if not components or not nets:
        sys.exit(f"cell_classes: {path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a layout by the step that added them.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--sram", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    args = parser.parse_args()

    synthesized = read_netlist_cells(args.netlist)
    components, nets = read_def(args.layout)

    # Delay cells whose output reaches an SRAM input are counted apart from the other hold cells.
    sram_feeders = set()
    for pins in nets:
        if any(components.get(cell) == args.sram for cell, _ in pins):
            sram_feeders.update(cell for cell, pin in pins if pin == "X" and re.match(r"hold\d+$", cell))

    counts = collections.Counter()
    for name, master in components.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master == args.sram:
            kind = "SRAMs"
        elif name in synthesized and master not in TIE_MASTERS:
            kind = "synthesized cells kept"
        elif master in TIE_MASTERS:
            kind = "tie cells into SRAM pins" if re.search(r"u_macro_\d+$", name) else "other tie cells"
        elif name in sram_feeders:
            kind = "SRAM input delay cells"
        else:
            kind = next((label for label, pattern in CLASSES if re.match(pattern, name)), None)
            if kind is None:
                sys.exit(f"cell_classes: no class for {name} ({master})")
        counts[kind] += 1

    removed = sum(1 for name in synthesized if name not in components)
    synthesized_cells = len(synthesized) - counts["SRAMs"]
    order = ["synthesized cells kept", "scan enable tree", "port buffers", "design repair buffers", "setup repair",
             "hold delay cells", "SRAM input delay cells", "clock tree buffers", "tie cells into SRAM pins",
             "other tie cells", "antenna diodes", "SRAMs"]
    print(f"synthesized netlist: {synthesized_cells} standard cells and {counts['SRAMs']} SRAMs, "
          f"{removed} cells removed or replaced by the layout")
    for kind in order:
        print(f"{kind:<26} {counts[kind]:>7}")
    print(f"{'placed standard cells':<26} {sum(counts.values()) - counts['SRAMs']:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
