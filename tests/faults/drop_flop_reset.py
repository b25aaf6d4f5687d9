#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Tie the reset of one flop in a netlist inactive, in place")
parser.add_argument("netlist")
parser.add_argument("flop", help="regular expression for the instance name")
args = parser.parse_args()

text = open(args.netlist).read()

# INSTANCE
instance = None
for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    if re.search(args.flop, match.group(2)):
        instance = match
        break
if instance is None:
    sys.exit(f"FAIL no instance matches {args.flop} in {args.netlist}")

# RESET PIN
pin = re.search(r"\.RESET_B\(([^()]*)\)", instance.group(3))
if pin is None:
    sys.exit(f"FAIL {instance.group(2)} has no RESET_B pin")
start = instance.start(3) + pin.start(1)
end = instance.start(3) + pin.end(1)
print(f"{instance.group(2)}: RESET_B from {pin.group(1).strip()} to 1'b1")

with open(args.netlist, "w") as handle:
    handle.write(text[:start] + "1'b1" + text[end:])
