#!/usr/bin/env python3
import argparse
import re
import sys

# A copy of a SPEF in which every ground capacitance of one port's net is multiplied, so that the paths through
# that port miss setup.
parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("port")
parser.add_argument("out")
parser.add_argument("--factor", type=float, default=1000.0)
arguments = parser.parse_args()

with open(arguments.spef) as handle:
    lines = handle.read().splitlines()

names = {}
for line in lines:
    found = re.match(r"^\*(\d+) (\S+)$", line)
    if found:
        names[found.group(2)] = "*" + found.group(1)
net = names.get(arguments.port, arguments.port)

inside = False
section = ""
changed = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["*D_NET"]:
        inside = words[1] == net
        if inside:
            lines[index] = f"*D_NET {net} {float(words[2]) * arguments.factor:g}"
        continue
    if not inside:
        continue
    if words[:1] == ["*END"]:
        inside = False
    elif words and words[0].startswith("*"):
        section = words[0]
    elif section == "*CAP" and len(words) == 3:
        lines[index] = f"{words[0]} {words[1]} {float(words[2]) * arguments.factor:g}"
        changed += 1

if not changed:
    sys.exit(f"load_port: no capacitance of {arguments.port} in {arguments.spef}")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"loaded_port {arguments.port}")
print(f"capacitances_scaled {changed}")
