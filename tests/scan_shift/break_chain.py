#!/usr/bin/env python3
import argparse
import re
import sys

# ties one pin of the middle flop of a chain to 0 in a copy of the netlist
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("members")
parser.add_argument("output")
parser.add_argument("--pin", required=True)
parser.add_argument("--chain", type=int, default=0)
args = parser.parse_args()

chains = [line.split() for line in open(args.members)]
members = chains[args.chain]
victim = members[len(members) // 2]
text = open(args.netlist).read()

# instance names are written escaped when they hold anything but word characters
escaped = "\\" + victim + " " if re.search(r"[^\w]", victim) else victim
start = text.find(" " + escaped)
if start < 0:
    sys.exit(f"instance {victim} not found")
end = text.index(";", start)
statement, count = re.subn(r"\." + args.pin + r"\s*\([^()]*\)", f".{args.pin}(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"pin {args.pin} of {victim} not found")
open(args.output, "w").write(text[:start] + statement + text[end:])
print(f"{args.pin} of {victim} on chain {args.chain} tied to 0")
