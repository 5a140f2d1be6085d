#!/usr/bin/env python3
import re
import sys


# A netlist's output port becomes an inner wire, for a reference that lacks it.
def drop_ports(text, top, names):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\);)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"drop_ports: no module {top}")
    ports = [port.strip() for port in found.group(2).split(",")]
    missing = set(names) - set(ports)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = [port for port in ports if port not in names]
    text = text[:found.start(2)] + ",\n    ".join(kept) + text[found.end(2):]
    for name in names:
        declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;")
        text, count = declaration.subn(lambda match: f"wire{match.group(1) or ''} {name};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")
    return text


if __name__ == "__main__":
    source, target, top, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, names))
