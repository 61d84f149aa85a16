#!/usr/bin/env python3
import argparse
import sys

INTERFACES = {
    "re": "RE stream",
    "llr": "LLR beats and credits",
    "sym": "symbol command",
    "beam": "beam state",
    "trk": "tracking reports",
    "cpe": "CPE sums and correction",
    "cfg": "configuration and status",
    "reset_scan": "reset and scan",
}
DIRECTIONS = {"slice_to_spine": "slice to spine", "spine_to_slice": "spine to slice"}


def read_table(path):
    slacks = {}
    taps = {}
    try:
        handle = open(path)
    except OSError:
        sys.exit(f"flat_interfaces: no table {path}")
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "slack" and len(words) == 6:
                slacks[(words[2], words[3], words[1])] = (words[4], words[5])
            elif words[0] == "tap" and len(words) == 4:
                taps[words[1]] = (words[2], words[3])
            else:
                sys.exit(f"flat_interfaces: unreadable line in {path}: {line.rstrip()}")
    if not slacks or not taps:
        sys.exit(f"flat_interfaces: {path} holds no interface or no tap")
    return slacks, taps


def worst(values):
    numbers = [float(value) for value in values if value != "-"]
    return f"{min(numbers):.1f}" if numbers else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the flat runs")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    for mode in arguments.modes:
        setup, setup_taps = read_table(f"{arguments.dir}/interfaces_ss_{mode}.txt")
        hold, hold_taps = read_table(f"{arguments.dir}/interfaces_ff_{mode}.txt")
        slices = sorted({key[2] for key in setup} | {key[2] for key in hold})

        print(f"# {mode} mode: worst setup slack at SS / worst hold slack at FF, ps")
        header = ["interface", "direction"] + slices + ["worst"]
        rows = []
        for name in sorted({key[:2] for key in setup} | {key[:2] for key in hold},
                           key=lambda key: (list(INTERFACES).index(key[0]) if key[0] in INTERFACES else 99, key[1])):
            interface, direction = name
            cells = []
            for slice_name in slices:
                late = setup.get((interface, direction, slice_name), ("-", "-"))[0]
                early = hold.get((interface, direction, slice_name), ("-", "-"))[1]
                cells.append((late, early))
            total = (worst(cell[0] for cell in cells), worst(cell[1] for cell in cells))
            rows.append([INTERFACES.get(interface, interface), DIRECTIONS.get(direction, direction)] +
                        [f"{late} / {early}" for late, early in cells + [total]])
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
        for row in [header] + rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

        print(f"\n# {mode} mode: clock arrival at each slice's clk pin, late at SS / early at FF, ps")
        late = {name: float(setup_taps[name][0]) for name in slices if name in setup_taps}
        early = {name: float(hold_taps[name][1]) for name in slices if name in hold_taps}
        for name in slices:
            print(f"tap {name} {late.get(name, float('nan')):.1f} / {early.get(name, float('nan')):.1f}")
        print(f"tap spread {max(late.values()) - min(late.values()):.1f} / "
              f"{max(early.values()) - min(early.values()):.1f}\n")


if __name__ == "__main__":
    main()
