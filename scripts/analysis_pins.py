import re
import sys
from collections import defaultdict

from analysis_def import Design

GROUPS = [
    (r"^re\d_", "re<n>"),
    (r"^(apb_|pclk$|presetn$)", "apb"),
    (r"^(scan_|test_mode$)", "test"),
    (r"^(clk|rst_n)$", None),
    (r"^([a-z]+)_", None),
]


def interface(name):
    for pattern, label in GROUPS:
        match = re.match(pattern, name)
        if match:
            return label or match.group(1)
    return name


design = Design(sys.argv[1])
x0, y0, x1, y1 = (design.microns(value) for value in design.die)
lines = [f"def {sys.argv[1]}", f"die_um {x1 - x0:.3f} {y1 - y0:.3f}"]
signal = [pin for pin in design.pins if pin["use"] not in ("POWER", "GROUND") and pin["x"] is not None]
if not signal:
    sys.exit(f"analysis_pins: no placed signal pins in {sys.argv[1]}")
lines.append(f"signal_pins {len(signal)}")

per_edge = defaultdict(int)
spans = defaultdict(list)
layers = defaultdict(lambda: defaultdict(int))
for pin in signal:
    edge = design.edge(pin)
    along = design.microns(pin["x"] if edge in ("north", "south") else pin["y"])
    key = (interface(pin["name"]), edge)
    per_edge[edge] += 1
    spans[key].append(along)
    layers[key][pin["layer"]] += 1
for edge in ("north", "east", "south", "west"):
    lines.append(f"pins_{edge} {per_edge[edge]}")
for (name, edge), positions in sorted(spans.items(), key=lambda item: (item[0][1], min(item[1]))):
    layer_counts = " ".join(f"{layer} {count}" for layer, count in sorted(layers[(name, edge)].items()))
    lines.append(f"pins_{name}_{edge} {len(positions)} from {min(positions):.2f} to {max(positions):.2f} um "
                 f"{layer_counts}")

supply = defaultdict(set)
for pin in design.pins:
    if pin["use"] in ("POWER", "GROUND"):
        supply[pin["name"]].update(pin["layers"])
for name in sorted(supply):
    lines.append(f"supply_{name}_layers {' '.join(sorted(supply[name]))}")

with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines) + "\n")
