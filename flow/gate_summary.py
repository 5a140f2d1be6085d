#!/usr/bin/env python3
"""Summary of the clock gate report: the root gates apart, and the register gates' figures."""
import csv
import statistics
import sys

FIELDS = ("gate", "delay_ns", "gclk_pins", "levels", "sinks", "to_centre_um", "to_box_um", "to_nearest_um",
          "box_diagonal_um")

path = sys.argv[1]
with open(path) as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
if not rows or tuple(rows[0].keys()) != FIELDS:
    sys.exit(f"gate report: {path} has no rows or other columns than {', '.join(FIELDS)}")
try:
    gates = [{key: row[key] if key == "gate" else float(row[key]) for key in FIELDS} for row in rows]
except (TypeError, ValueError) as error:
    sys.exit(f"gate report: {path} has a line that is not a gate's figures ({error})")
register = [gate for gate in gates if not gate["gate"].startswith("u_clock_control.")]
root = len(gates) - len(register)
if not register:
    sys.exit(f"gate report: {path} lists no register gate")


def spread(key):
    values = [gate[key] for gate in register]
    return f"{min(values):g} to {max(values):g}, median {statistics.median(values):g}"


only_buffers = sum(1 for gate in register if gate["gclk_pins"] == 1 and gate["levels"] >= 1)
inside = sum(1 for gate in register if gate["to_box_um"] == 0)
print(f"gate report: {root} root gates and {len(register)} register gates; register gates drive one clock buffer: "
      f"{only_buffers} of {len(register)}; delay {spread('delay_ns')} ns at slow; buffer levels {spread('levels')}; "
      f"inside their registers' box {inside} of {len(register)}; to the nearest register {spread('to_nearest_um')} um")
