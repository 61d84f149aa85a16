import argparse
import re
import sys
from collections import defaultdict

from analysis_def import route_segments, statements

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--block", action="append", default=[], help="master of a hardened block to place")
arguments = parser.parse_args()

units = 1000
die = None
blocks = []
lengths = defaultdict(float)
nets = defaultdict(int)
PLACED = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)")


def add_wires(use, text):
    """Wire length per layer of a net's routing, in database units. Vias and pin landings have none."""
    per_layer = defaultdict(int)
    for layer, x0, y0, x1, y1 in route_segments(text):
        per_layer[layer] += abs(x1 - x0) + abs(y1 - y0)
    for layer, length in per_layer.items():
        if length:
            lengths[(use, layer)] += length
            nets[(use, layer)] += 1


with open(arguments.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif words[0] == "COMPONENTS":
            for text in statements(handle):
                match = PLACED.match(text)
                if match and match.group(2) in arguments.block:
                    blocks.append(match.groups())
        elif words[0] == "SPECIALNETS":
            for text in statements(handle):
                use = re.search(r"\+ USE (\S+)", text)
                add_wires(use.group(1).lower() if use else "special", text)
        elif words[0] == "NETS":
            for text in statements(handle):
                use = re.search(r"\+ USE (\S+)", text)
                add_wires(use.group(1).lower() if use else "signal", text)

if die is None:
    sys.exit(f"analysis_outline: no DIEAREA in {arguments.def_file}")
if not any(use == "signal" for use, layer in lengths):
    sys.exit(f"analysis_outline: no routed signal net in {arguments.def_file}")
if arguments.block and not blocks:
    sys.exit(f"analysis_outline: no instance of {' '.join(arguments.block)} in {arguments.def_file}")


def layer_order(name):
    number = re.sub(r"\D", "", name)
    return (int(number) if number else 0, name)


lines = [f"def {arguments.def_file}",
         f"die_um {(die[2] - die[0]) / units:.3f} {(die[3] - die[1]) / units:.3f}"]
for name, master, x, y, orient in sorted(blocks):
    lines.append(f"block_{name} {master} {int(x) / units:.3f} {int(y) / units:.3f} {orient}")
for use in sorted({use for use, layer in lengths}):
    used = sorted((layer for other, layer in lengths if other == use), key=layer_order)
    lines.append(f"routing_{use}_layers {' '.join(used)}")
    for layer in used:
        lines.append(f"routing_{use}_{layer}_um {lengths[(use, layer)] / units:.1f} nets {nets[(use, layer)]}")

with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
