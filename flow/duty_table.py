#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Windows of the table: the workload run's window over both blocks, and the QPSK and 16-QAM blocks
# of the rate run, whose blocks are QPSK, 64-QAM and 16-QAM in that order.
WINDOWS = (("sustained", "workload", "run"), ("16-QAM", "rate", "block2"), ("QPSK", "rate", "block0"))
EXTRA = (("64-QAM", "rate", "block1"),)
MIN_BITS = 8
MAX_DUTY = 0.5

# Groups that the rule would pick but that stay as they are, and groups that hold no hold
# multiplexer of their own, each with its reason.
KEPT = {
    "u_prior_store port (gated)": "gated since release 1.2 on prior_ready",
    "u_mbist root gate (open)": "the self-test's root gate, open only during a test",
    "u_mbist issue": "loads in every cycle of a test, behind the self-test's root gate",
    "u_mbist check": "loads in every cycle of a test, behind the self-test's root gate",
    "u_fold point_min, point_seen": "the held minima, the fold's compare loop",
    "u_sequencer read_word, read_index": "enable read_go ends in an adder's compare",
    "u_sequencer cell_read_word": "enable read_go ends in an adder's compare",
    "u_input port block registers": "enable carries the cell_valid port",
}

# Groups behind a gate of their own in the RTL
GATED = {
    "u_candidates point_a", "u_candidates point_b, start", "u_candidates point_c",
    "u_candidates point_i, point_q, weight_d", "u_candidates weight_e", "u_candidates point_weight",
    "u_candidates point_priors", "u_candidates fold_priors", "u_fold reduced_priors", "u_fold point_priors",
    "u_output rounded_llr", "u_output llr_data", *(f"u_output store[{entry}]" for entry in range(6)),
    "u_prior_store write_addr, write_data", "u_prior_store route", "u_prior_store bank_address[0]",
    "u_prior_store bank_data[0]", "u_prior_store select", "u_prior_store priors",
    "u_cell_store bank_address[0]", "u_cell_store bank_data[0]", "u_cell_store read_data",
    "u_input held_q, stage_rot", "u_input low_point", "u_input wbuf[1]", "u_input framing_count",
    "u_input written_word", "u_sequencer issue_index, prior_index", "u_sequencer free_word",
    "u_sequencer blocks_count",
}

parser = argparse.ArgumentParser()
parser.add_argument("--logs", required=True, help="folder with workload.log and rate.log of the duty probe")
parser.add_argument("--rst", required=True)
args = parser.parse_args()


def fail(message):
    print(f"duty-table: {message}")
    sys.exit(1)


# The probe prints a window's counts at the end of each block, and the run window again after
# every block, so the last print of each window is kept.
def read_counts(log):
    text = Path(log).read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{log} holds no passing run")
    counts = {}
    for window, bits, loads, cycles, name in re.findall(r"^DUTY (\w+) (\d+) (\d+) (\d+) (.+)$", text, re.M):
        if int(cycles) == 0:
            fail(f"{log}: the {window} window has no cycles")
        counts[(window, name)] = (int(bits), int(loads) / int(cycles))
    spans = {window: (float(start), float(end), int(cycles))
             for window, start, end, cycles in re.findall(
                 r"^DUTY window (\w+) from ([\d.]+) to ([\d.]+) ns, (\d+) cycles$", text, re.M)}
    return counts, spans


logs = {run: read_counts(Path(args.logs) / f"{run}.log") for run in ("workload", "rate")}
names = [name for (window, name) in logs["workload"][0] if window == "run"]
if not names:
    fail("the workload run printed no groups")
gated = GATED
unknown = gated - set(names)
if unknown:
    fail(f"gated groups the probe does not count: {sorted(unknown)}")

rows = []
for name in names:
    duties = []
    for _, run, window in WINDOWS + EXTRA:
        if (window, name) not in logs[run][0]:
            fail(f"the {run} run gives no {window} figure for {name}")
        bits, duty = logs[run][0][(window, name)]
        duties.append(duty)
    picked = bits >= MIN_BITS and max(duties[:len(WINDOWS)]) <= MAX_DUTY and name not in KEPT
    if picked != (name in gated):
        fail(f"{name}: the rule {'picks' if picked else 'leaves'} it, and the RTL "
             f"{'gates' if name in gated else 'does not gate'} it")
    if name in gated:
        decision = "gated"
    elif name in KEPT:
        decision = KEPT[name]
    elif bits < MIN_BITS:
        decision = f"under {MIN_BITS} bits"
    else:
        decision = f"kept, loads in over {MAX_DUTY:g} of the cycles"
    rows.append([name, str(bits), *(f"{duty:.3f}" for duty in duties), decision])

header = ["Group", "Bits", *(label for label, _, _ in WINDOWS + EXTRA), "Decision"]
widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)


def line(row):
    return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()


spans = []
for label, run, window in WINDOWS + EXTRA:
    start, end, cycles = logs[run][1][window]
    spans.append(f"{label} ({run} run, {start:,.0f} to {end:,.0f} ns, {cycles:,} cycles)")

text = f"""\
.. Generated by make duty-table (flow/duty_table.py) from the duty probe's RTL runs in {args.logs}.

Load duty of the register groups
================================

Each figure is the share of clk_dmap cycles in the window in which the group's load enable is
high, as the hold multiplexer of the release 2.1 RTL selects. A block's window runs from its first
LLR beat to its final beat, and the sustained window spans the workload run's two blocks. The
windows are {', '.join(spans)}.

A group of {MIN_BITS} bits or more is gated when its duty is at most {MAX_DUTY:g} in each of the
sustained, 16-QAM and QPSK windows. The 64-QAM column is given for comparison only.

{rule}
{line(header)}
{rule}
""" + "\n".join(line(row) for row in rows) + f"\n{rule}\n"
Path(args.rst).write_text(text)
print(f"duty-table: {args.rst}, {len(gated)} of {len(rows)} groups gated")
