#!/usr/bin/env python3
import re
import sys

netlist_in, netlist_out, spef_in, spef_out = sys.argv[1:5]
text = open(netlist_in).read()

# the first flop of the netlist has its clock pin tied low
flop = re.compile(r"(\n\s*(?:SDFH|DFFHQN)\w+\s+(\\\S+|\w+)\s*\([^;]*?\.CLK\()([^()]*?)(\))")
found = flop.search(text)
if not found:
    sys.exit(f"{netlist_in} has no flop with a CLK connection")
name = found[2].lstrip("\\")
open(netlist_out, "w").write(text[:found.start(3)] + "1'b0" + text[found.end(3):])

# its clock pin leaves the clock net's parasitics too, so that only the clock check can see the change.
# An extracted SPEF names instances through its name map.
escaped = re.sub(r"([\[\]./:])", r"\\\1", name)
lines = open(spef_in).readlines()
mapped = None
in_map = False
for line in lines:
    if line.startswith("*NAME_MAP"):
        in_map = True
    elif in_map and re.fullmatch(rf"\*\d+ {re.escape(escaped)}", line.strip()):
        mapped = line.split()[0]
        break
    elif line.startswith(("*PORTS", "*D_NET")):
        break
node = (mapped or escaped) + ":CLK"
kept, dropped = [], 0
for line in lines:
    if re.search(rf"(^|\s){re.escape(node)}(\s|$)", line):
        dropped += 1
        continue
    kept.append(line)
if not dropped:
    sys.exit(f"{spef_in} has no node {node}")
open(spef_out, "w").writelines(kept)
print(f"{name} has its CLK tied low in {netlist_out}, and {dropped} lines of {node} are left out of {spef_out}")
