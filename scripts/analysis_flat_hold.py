import os
import sys

out = sys.argv[1]
lines = []
for path in sys.argv[2:]:
    tag = os.path.basename(path)[len("boundary_pins_"):-len(".txt")]
    worst = {}
    under = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "min":
                continue
            slice_name, category, slack = fields[1], fields[4], float(fields[5])
            key = (slice_name, category)
            worst[key] = min(worst.get(key, slack), slack)
            under[key] = under.get(key, 0) + (slack < 10.0)
    lines.append(f"flat_report_{tag} {path}")
    for slice_name, category in sorted(worst):
        lines.append(f"flat_hold_{tag}_{slice_name}_{category}_ps {worst[(slice_name, category)]:.1f}")
        lines.append(f"flat_hold_{tag}_{slice_name}_{category}_pins_under_10ps {under[(slice_name, category)]}")
if not sys.argv[2:]:
    lines.append("flat_report none")
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
