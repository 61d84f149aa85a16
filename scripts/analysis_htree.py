import argparse
import re
import sys
from collections import defaultdict

from analysis_def import Design

TREE_NET = re.compile(r"^(clk|clock_(root|centre|leg_\w+|lead_\w+|tap_\w+|gates_\w+|delay_\w+))$")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
arguments = parser.parse_args()

design = Design(arguments.def_file, keep_net=lambda name: bool(TREE_NET.match(name)))
lengths = {}
lines = [f"def {arguments.def_file}"]
for name in sorted(design.routes):
    per_layer = defaultdict(float)
    for layer, x0, y0, x1, y1 in design.routes[name]:
        per_layer[layer] += design.microns(abs(x1 - x0) + abs(y1 - y0))
    lengths[name] = per_layer
    layers = " ".join(f"{layer} {per_layer[layer]:.1f}" for layer in sorted(per_layer) if per_layer[layer] >= 0.05)
    lines.append(f"wire_{name}_um {sum(per_layer.values()):.1f} {layers}")
    lines.append(f"wire_{name}_pins {' '.join(f'{inst}/{pin}' for inst, pin in design.net_pins[name])}")

# PIN TO TAP
# The clock port's net, the trunk, the crossing, one leg, and the lead and tap nets of a quadrant.
quadrants = sorted(name[len("clock_tap_"):] for name in design.routes if name.startswith("clock_tap_"))
if not quadrants or "clk" not in lengths:
    sys.exit("analysis_htree: no H-tree nets in the DEF")
for quadrant in quadrants:
    path = ["clk", "clock_root", "clock_centre", f"clock_leg_{quadrant}"]
    path += sorted(name for name in lengths if name.startswith(f"clock_lead_{quadrant}_")) + [f"clock_tap_{quadrant}"]
    per_layer = defaultdict(float)
    for name in path:
        for layer, length in lengths[name].items():
            per_layer[layer] += length
    layers = " ".join(f"{layer} {per_layer[layer]:.1f}" for layer in sorted(per_layer) if per_layer[layer] >= 0.05)
    lines.append(f"pin_to_tap_{quadrant}_um {sum(per_layer.values()):.1f} {layers}")

with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
