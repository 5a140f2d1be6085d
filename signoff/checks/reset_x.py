#!/usr/bin/env python3
import argparse
import json
import re
import shlex

from common import CheckError, main, need, run

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="four-state simulator command, with {top} for the top")
parser.add_argument("--design", default="design.json")
parser.add_argument("--bench", default="signoff/checks/reset_x_tb.sv")
parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design's")
parser.add_argument("--models", nargs="*", default=[], help="kit cell and SRAM models")
parser.add_argument("--log", default="build/checks/reset_x/sim.log")
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()


def check():
    files = args.rtl or json.load(open(args.design))["files"]
    for path in [*args.models, *files, args.bench]:
        need(path, "source")
    command = shlex.split(args.simulator.format(top="reset_x_tb")) + args.models + files + [args.bench]
    code, log = run(command, args.log, args.timeout)

    summary = re.search(r"^RESET_X samples (\d+) unknown (\d+)$", log, re.M)
    if summary is None:
        raise CheckError(f"the simulation printed no summary (exit {code}), log in {args.log}")
    samples, unknown = int(summary[1]), int(summary[2])
    if samples == 0:
        raise CheckError("no edge was sampled")
    first = re.search(r"^RESET_X unknown at .*$", log, re.M)
    figure = f"{unknown} of {samples} clock edges with an unknown control output after reset"
    if first:
        figure += f", first: {first[0][len('RESET_X unknown at '):]}"
    elif code != 0:
        raise CheckError(f"the simulation exited {code} with no unknown output, log in {args.log}")
    return unknown == 0 and code == 0, figure


main("reset_x", check)
