#!/usr/bin/env python3
"""Place the top's supply bumps over its top-layer straps and write them as sign-off feed points."""
import argparse
import re
import sys

DIEAREA = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
STRIPE = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+ SHAPE STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, nets, layers):
    """Die box and, per net and layer, its straps as (centre line, low end, high end, width)."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in DIEAREA.search(text).groups()]
    special = text.split("\nSPECIALNETS", 1)[1].split("\nEND SPECIALNETS", 1)[0]
    straps = {(net, layer): [] for net in nets for layer in layers}
    for block in re.split(r"\n\s*-\s+", special)[1:]:
        net = block.split(None, 1)[0]
        for match in STRIPE.finditer(block):
            layer, width = match.group(1), int(match.group(2))
            if (net, layer) not in straps or width == 0:
                continue
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            if x1 == x2:
                straps[net, layer].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units, width / units))
            elif y1 == y2:
                straps[net, layer].append((y1 / units, min(x1, x2) / units, max(x1, x2) / units, width / units))
    return die, straps


def widest(straps):
    """The full straps of a mesh, without the narrow pieces at the die's edges."""
    width = max(s[3] for s in straps)
    return sorted(s for s in straps if s[3] == width)


def pair_centres(power, ground):
    """Centre of each power strap and the ground strap nearest to it."""
    centres = []
    for strap in power:
        partner = min(ground, key=lambda g: abs(g[0] - strap[0]))
        centres.append((strap[0] + partner[0]) / 2.0)
    return centres


def every(centres, pitch):
    """Strap pairs from one bump to the next."""
    strap_pitch = centres[1] - centres[0]
    count = round(pitch / strap_pitch)
    if count < 1 or abs(count * strap_pitch - pitch) > 1e-3:
        sys.exit(f"bump_array: a pitch of {pitch} um is no multiple of the {strap_pitch:.3f} um strap pitch")
    return count


def pick(centres, step, low, high):
    """Every n-th centre, from the start that gives the most of them, and of those the one that sits most evenly
    between low and high. Margins that differ by a rounding error count as even."""
    best = None
    for start in range(step):
        chosen = centres[start::step]
        if not chosen:
            continue
        imbalance = round(abs((chosen[0] - low) - (high - chosen[-1])), 3)
        if best is None or (-len(chosen), imbalance) < best[0]:
            best = ((-len(chosen), imbalance), chosen)
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9", help="layer of the vertical straps under the bumps")
    parser.add_argument("--cross-layer", default="M8", help="layer of the horizontal straps that set the rows")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch in um, a whole number of strap pitches")
    parser.add_argument("--pad", type=float, required=True, help="pad side in um")
    parser.add_argument("--points", type=int, required=True, help="feed points along each strap under a pad")
    parser.add_argument("--volts", type=float, default=0.7, help="supply for the router's source files")
    parser.add_argument("--toml", help="sign-off [power] sources to write")
    parser.add_argument("--vsrc-prefix", help="also write PREFIX_NET.vsrc, one line a bump, for the router")
    args = parser.parse_args()

    nets = [args.power, args.ground]
    die, straps = read_def(args.def_path, nets, [args.layer, args.cross_layer])
    for key, found in straps.items():
        if not found:
            sys.exit(f"bump_array: no straps of {key[0]} on {key[1]} in {args.def_path}")
    vertical = {net: widest(straps[net, args.layer]) for net in nets}
    horizontal = {net: widest(straps[net, args.cross_layer]) for net in nets}
    half = args.pad / 2.0

    # BUMP LATTICE
    # A bump stands over a crossing of a power strap pair and a ground strap pair, so each pad covers a via stack
    # of its own net. Power and ground alternate along rows and columns.
    column_pairs = pair_centres(vertical[args.power], vertical[args.ground])
    row_pairs = pair_centres(horizontal[args.power], horizontal[args.ground])
    columns = pick(column_pairs, every(column_pairs, args.pitch), die[0], die[2])
    rows = pick(row_pairs, every(row_pairs, args.pitch), die[1], die[3])
    pitch_x = columns[1] - columns[0]
    pitch_y = rows[1] - rows[0]
    bumps = {net: [] for net in nets}
    for i, x in enumerate(columns):
        for j, y in enumerate(rows):
            # Pads at the die's edge are pushed inside it; their own strap stays under them.
            x = min(max(x, die[0] + half), die[2] - half)
            y = min(max(y, die[1] + half), die[3] - half)
            bumps[nets[(i + j) % 2]].append((x, y))

    # FEED POINTS
    # A row of points along each of the net's own straps under the pad. One point a bump overstates the drop
    # on the thin top layer.
    sources = {net: [] for net in nets}
    for net in nets:
        for x, y in bumps[net]:
            for strap_x, low, high, width in vertical[net]:
                if abs(strap_x - x) > half - width / 2.0:
                    continue
                for k in range(args.points):
                    point_y = y - half + (k + 0.5) * args.pad / args.points
                    if low <= point_y <= high:
                        sources[net].append((strap_x, point_y))
        if not sources[net]:
            sys.exit(f"bump_array: no feed point on {net}")

    print(f"die_um {die[2] - die[0]:.3f} {die[3] - die[1]:.3f}")
    print(f"bump_pitch_x_um {pitch_x:.3f}")
    print(f"bump_pitch_y_um {pitch_y:.3f}")
    print(f"bump_columns {len(columns)}")
    print(f"bump_rows {len(rows)}")
    print(f"pad_um {args.pad:.3f}")
    for net in nets:
        print(f"bumps_{net} {len(bumps[net])}")
        print(f"points_{net} {len(sources[net])}")

    if args.toml:
        with open(args.toml, "w") as out:
            out.write("# Generated by scripts/bump_array.py (make bumps) from the top's DEF; do not edit.\n")
            out.write(f"# {len(columns)} x {len(rows)} bumps at {pitch_x:.1f} x {pitch_y:.1f} um, {args.pad:g} um pads on "
                      f"{args.layer}, {args.power} and {args.ground} alternating, {args.points} points a strap under each pad.\n")
            out.write("[power]\n")
            for net in nets:
                out.write(f"sources.{net} = [\n")
                for x, y in sources[net]:
                    out.write(f'  ["{args.layer}", {x:.3f}, {y:.3f}],\n')
                out.write("]\n")

    if args.vsrc_prefix:
        for net, volts in ((args.power, args.volts), (args.ground, 0.0)):
            with open(f"{args.vsrc_prefix}_{net}.vsrc", "w") as out:
                for x, y in bumps[net]:
                    out.write(f"{x:.3f}, {y:.3f}, {args.pad:g}, {volts}\n")


if __name__ == "__main__":
    main()
