import argparse
import re
import statistics
import sys

from analysis_def import Design, boxes, density_bins, lef_sizes, overlap

parser = argparse.ArgumentParser()
parser.add_argument("--bin", type=float, default=5.0)
parser.add_argument("--halo-x", type=float, required=True)
parser.add_argument("--halo-y", type=float, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("def_file")
parser.add_argument("lefs", nargs="+")
arguments = parser.parse_args()

sizes, classes = lef_sizes(arguments.lefs)
design = Design(arguments.def_file)
cells, blocks = boxes(design, sizes, classes)
core = design.core()
keepouts = [(b[2] - arguments.halo_x, b[3] - arguments.halo_y, b[4] + arguments.halo_x, b[5] + arguments.halo_y)
            for b in blocks]
if not cells or not blocks:
    sys.exit(f"analysis_density: {arguments.def_file} has {len(cells)} placed cells and {len(blocks)} macros")
bins = density_bins(cells, keepouts, core, arguments.bin)

# Bins with less than a fifth of their area free are left out of the worst figures, because a sliver of row
# beside a keep-out reads as several hundred percent from one cell.
MIN_FREE = 0.2 * arguments.bin * arguments.bin
usable = {key: value for key, value in bins.items() if value[2] >= MIN_FREE}


def utilization(value):
    return 100.0 * value[1] / value[2]


lines = [f"def {arguments.def_file}", f"bin_um {arguments.bin:g}", f"halo_um {arguments.halo_x:g} {arguments.halo_y:g}"]
core_area = (core[2] - core[0]) * (core[3] - core[1])
cell_area = sum((c[4] - c[2]) * (c[5] - c[3]) for c in cells)
block_area = sum((b[4] - b[2]) * (b[5] - b[3]) for b in blocks)
lines.append(f"core_um {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}")
lines.append(f"standard_cells {len(cells)}")
lines.append(f"standard_cell_area_um2 {cell_area:.0f}")
lines.append(f"macros {len(blocks)}")
lines.append(f"macro_area_um2 {block_area:.0f}")
lines.append(f"utilization_pct {100.0 * (cell_area + block_area) / core_area:.1f}")
lines.append(f"free_area_utilization_pct {100.0 * cell_area / sum(value[2] for value in bins.values()):.1f}")

values = sorted(utilization(value) for value in usable.values())
worst_key = max(usable, key=lambda key: utilization(usable[key]))
worst = usable[worst_key]
lines.append(f"bins {len(bins)}")
lines.append(f"bins_judged {len(usable)}")
lines.append(f"bin_utilization_max_pct {values[-1]:.1f} at {worst[0][0]:.1f} {worst[0][1]:.1f}")
lines.append(f"bin_utilization_p95_pct {values[int(0.95 * (len(values) - 1))]:.1f}")
lines.append(f"bin_utilization_median_pct {statistics.median(values):.1f}")
for limit in (80, 90, 100):
    lines.append(f"bins_over_{limit}_pct {sum(1 for value in values if value > limit)}")

# BESIDE THE MACROS
# Bins that touch a band one bin wide around each macro's keep-out.
for block, keepout in sorted(zip(blocks, keepouts), key=lambda pair: (pair[0][2], pair[0][3])):
    band = (keepout[0] - arguments.bin, keepout[1] - arguments.bin, keepout[2] + arguments.bin,
            keepout[3] + arguments.bin)
    near = [value for value in usable.values() if overlap(value[0], band) > 0]
    if not near:
        continue
    peak = max(near, key=utilization)
    name = re.sub(r"[^A-Za-z0-9]+", "_", block[0].replace("\\", "")).strip("_")
    lines.append(f"beside_{name}_pct {utilization(peak):.1f} at {peak[0][0]:.1f} {peak[0][1]:.1f} mean "
                 f"{100.0 * sum(v[1] for v in near) / sum(v[2] for v in near):.1f} master {block[1]} "
                 f"box {block[2]:.2f} {block[3]:.2f} {block[4]:.2f} {block[5]:.2f}")

# LANE COLUMNS
# Columns of history memories, counted from the spine (west). A column's lane fills the rows between its north
# and south memory, and the memory's pin channel lies on its west side.
big = [b for b in blocks if (b[4] - b[2]) * (b[5] - b[3]) > 500]
columns = sorted({round(b[2], 1) for b in big})
if len(columns) > 1:
    channel = min(b2 - b1 for b1, b2 in zip(columns, columns[1:])) - (big[0][4] - big[0][2])
    for index, x in enumerate(columns):
        members = [b for b in big if round(b[2], 1) == x]
        lane = (x - channel, min(b[5] for b in members), members[0][4], max(b[3] for b in members))
        inside = [value for value in usable.values() if overlap(value[0], lane) >= 0.5 * arguments.bin ** 2]
        area = sum(value[1] for value in bins.values() if overlap(value[0], lane) > 0)
        free = sum(value[2] for value in bins.values() if overlap(value[0], lane) > 0)
        peak = max(inside, key=utilization)
        lines.append(f"lane_column_{index}_um {lane[0]:.1f} {lane[1]:.1f} {lane[2]:.1f} {lane[3]:.1f}")
        lines.append(f"lane_column_{index}_utilization_pct {100.0 * area / free:.1f} max {utilization(peak):.1f} "
                     f"at {peak[0][0]:.1f} {peak[0][1]:.1f}")

with open(arguments.out + ".txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(arguments.out + "_bins.csv", "w") as handle:
    handle.write("x0_um,y0_um,x1_um,y1_um,cell_area_um2,free_area_um2\n")
    for box, area, free in bins.values():
        handle.write(f"{box[0]:.2f},{box[1]:.2f},{box[2]:.2f},{box[3]:.2f},{area:.3f},{free:.3f}\n")
