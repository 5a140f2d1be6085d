#!/usr/bin/env python3
import argparse
import re
import sys

from common import CheckError, run

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="the check whose PASS or FAIL line the tool prints")
parser.add_argument("--log", required=True)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()

# A tool that stops on an error prints no verdict of its own, so the last lines of its log stand in.
command = args.command[1:] if args.command[:1] == ["--"] else args.command
try:
    code, log = run(command, args.log, args.timeout)
except CheckError as error:
    print(f"FAIL {args.name}: cannot run: {error}")
    sys.exit(1)
lines = re.findall(rf"^(?:PASS|FAIL) {re.escape(args.name)}: .*$", log, re.M)
verdicts = [line.split()[0] for line in lines]
for line in lines:
    print(line)
if code == 0 and verdicts and all(verdict == "PASS" for verdict in verdicts):
    sys.exit(0)
if not verdicts:
    tail = " | ".join(log.strip().splitlines()[-3:])
    print(f"FAIL {args.name}: cannot run: exit {code}, no verdict, log in {args.log}: {tail}")
elif code != 0:
    print(f"FAIL {args.name}: the tool exited {code} after its verdict, log in {args.log}")
sys.exit(1)
