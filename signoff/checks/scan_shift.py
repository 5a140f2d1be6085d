#!/usr/bin/env python3
import argparse
import random
import re
import shlex
from pathlib import Path

from common import CheckError, main, need, run, write_netlist

CHAINS = {chain: "clk_dmap" for chain in range(7)} | {7: "hclk"}

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="gate-level simulator command, with {top} for the top")
parser.add_argument("--layout", help="database or DEF whose netlist is simulated")
parser.add_argument("--pnr", help="place-and-route command that writes the netlist")
parser.add_argument("--netlist", help="a netlist in place of the layout's")
parser.add_argument("--stitch-log", default="build/layout/logs/4_2_stitch.log", help="log of the stitch stage")
parser.add_argument("--models", nargs="*", default=[], help="kit cell and SRAM models")
parser.add_argument("--bench", default="signoff/checks/scan_shift_tb.sv")
parser.add_argument("--work", default="build/checks/scan")
parser.add_argument("--margin", type=int, default=200, help="cycles shifted past the longest chain")
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()


def recorded_chains():
    text = need(args.stitch_log, "stitch log").read_text()
    chains = {}
    for chain, clock, length in re.findall(r"^scan: chain (\d+) on (\S+), (\d+) flops$", text, re.M):
        chains[int(chain)] = (clock, int(length))
    if sorted(chains) != sorted(CHAINS):
        raise CheckError(f"the stitch log records chains {sorted(chains)}, not 0 to 7")
    for chain, (clock, _) in chains.items():
        if clock != CHAINS[chain]:
            raise CheckError(f"the stitch log puts chain {chain} on {clock}, not on {CHAINS[chain]}")
    return chains


def simulate(clocks, pattern, work):
    pattern_file = work / "pattern.txt"
    trace_file = work / f"trace_{clocks}.txt"
    pattern_file.write_text("".join(f"{word:08b}\n" for word in pattern))
    trace_file.unlink(missing_ok=True)
    command = shlex.split(args.simulator.format(top="scan_shift_tb")) + args.models + [args.netlist, args.bench] + [
        f"+pattern={pattern_file}", f"+trace={trace_file}", f"+cycles={len(pattern)}", f"+clocks={clocks}"]
    code, log = run(command, work / f"sim_{clocks}.log", args.timeout)
    if code != 0 or f"SCAN_SHIFT done {len(pattern)} cycles" not in log:
        raise CheckError(f"the shift simulation with {clocks} failed (exit {code}), log in {work}/sim_{clocks}.log")
    lines = trace_file.read_text().split()
    if len(lines) != len(pattern) or any(len(line) != 8 for line in lines):
        raise CheckError(f"{trace_file} holds {len(lines)} samples, not {len(pattern)}")
    # Bit c of a word is scan_out[c], the string's last character.
    return [[line[7 - chain] for line in lines] for chain in range(8)]


# The pattern bit driven before edge t leaves the chain after edge t + length - 1.
def shift_length(inputs, outputs):
    found = []
    for lag in range(len(inputs) - args.margin // 2):
        if all(outputs[t] == str(inputs[t - lag]) for t in range(lag, len(inputs))):
            found.append(lag + 1)
    return found


def check():
    chains = recorded_chains()
    cycles = max(length for _, length in chains.values()) + args.margin
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist is None:
        args.netlist = str(write_netlist(args.pnr, args.layout, work))
    need(args.netlist, "netlist")
    generator = random.Random(1)
    pattern = [generator.getrandbits(8) for _ in range(cycles)]

    failures = []
    figures = []
    for clocks in ("both", "clk_dmap", "hclk"):
        outputs = simulate(clocks, pattern, work)
        for chain, (clock, length) in sorted(chains.items()):
            inputs = [(word >> chain) & 1 for word in pattern]
            lengths = shift_length(inputs, outputs[chain])
            clocked = clocks in ("both", clock)
            if clocked and lengths != [length]:
                seen = ", ".join(map(str, lengths)) or "no shifted copy of the pattern"
                failures.append(f"chain {chain} with {clocks}: {seen}, stitched {length}")
            elif not clocked and lengths:
                failures.append(f"chain {chain} shifts on {clocks} alone, it is stitched on {clock}")
            elif clocks == "both":
                figures.append(f"{chain}:{length}")
    figure = f"chains {' '.join(figures)} shift through in exactly their stitched lengths, each on its own clock alone"
    if failures:
        figure = "; ".join(failures[:8])
    return not failures, figure


main("scan_shift", check)
