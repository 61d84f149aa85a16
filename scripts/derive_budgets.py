#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+-(max|min)\s+(\S+)\s+\{\*\}\$outside\s+"
                   r"\[get_ports\s+\{([^}]*)\}(?:\s+-filter\s+\"direction == (input|output)\")?\]\s*$")
SECTION = re.compile(r"^#\s+([A-Z][A-Z ]+)$")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2:
                figures[words[0]] = words[1].strip()
    return figures


def read_pins(path, side):
    """Rows of one side of a flat run: {(slice, port): (direction, slack, time, insertion, period)}."""
    rows = {}
    untimed = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "untimed":
                untimed.add(words[2])
                continue
            if len(words) != 9:
                sys.exit(f"derive_budgets: unreadable line in {path}: {line.rstrip()}")
            if words[0] != side:
                continue
            rows[(words[1], words[2])] = (words[3], float(words[5]), float(words[6]), float(words[7]),
                                          float(words[8]))
    return rows, untimed


def uncertainty(path, check):
    with open(path) as handle:
        found = re.search(rf"set_clock_uncertainty\s+-{check}\s+(\S+)\s+\[get_clocks clk\]", handle.read())
    if not found:
        sys.exit(f"derive_budgets: no {check} uncertainty on clk in {path}")
    return float(found.group(1))


def late_delay(direction, time, insertion, period, setup_uncertainty):
    """The -max that gives the slice's own setup check the flat path's late timing outside the slice."""
    if direction == "input":
        return time - insertion
    return period + insertion - setup_uncertainty - time


def early_delay(direction, time, insertion, hold_uncertainty):
    """The -min that gives the slice's own hold check the flat path's early timing outside the slice."""
    if direction == "input":
        return time - insertion
    return insertion + hold_uncertainty - time


def number(value):
    return f"{value:.1f}".rstrip("0").rstrip(".") if value != int(value) else str(int(value))


def interface_name(section, patterns):
    if section:
        return section.lower()
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", required=True, help="budget SDC in force")
    parser.add_argument("--slice-sdc", required=True, help="slice SDC that sets the clock uncertainty")
    parser.add_argument("--setup", required=True, help="boundary pins of the functional flat run at SS")
    parser.add_argument("--hold", nargs="+", required=True, help="boundary pins of the flat runs for hold")
    parser.add_argument("--figures", required=True, help="figures of the functional flat run at SS")
    parser.add_argument("--margin", type=float, default=30.0, help="setup margin, ps")
    parser.add_argument("--hold-margin", type=float, default=4.0, help="hold margin, ps")
    parser.add_argument("--block-hold", type=float, default=6.0,
                        help="hold that flat timing finds inside the slice below its stand-alone figure, ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--comparison", required=True)
    arguments = parser.parse_args()

    setup_uncertainty = uncertainty(arguments.slice_sdc, "setup")
    hold_uncertainty = uncertainty(arguments.slice_sdc, "hold")
    figures = read_figures(arguments.figures)
    for key in ("top_parasitics", "top_clock", "interim", "flat_mode", "flat_timing"):
        if key not in figures:
            sys.exit(f"derive_budgets: {arguments.figures} has no {key}")
    if figures["flat_mode"] != "func":
        sys.exit("derive_budgets: the -max budgets come from the functional mode")

    late, untimed = read_pins(arguments.setup, "max")
    if not late:
        sys.exit(f"derive_budgets: no timed boundary pin in {arguments.setup}")

    # LATE AND EARLY DELAY OF EACH PORT
    # The worst over the four slices and, for hold, over every run given.
    port_late = {}
    for (slice_name, port), (direction, _, time, insertion, period) in late.items():
        delay = late_delay(direction, time, insertion, period, setup_uncertainty)
        if delay > port_late.get((port, direction), (-math.inf,))[0]:
            port_late[(port, direction)] = (delay, slice_name)
    port_early = {}
    for path in arguments.hold:
        rows, _ = read_pins(path, "min")
        if not rows:
            sys.exit(f"derive_budgets: no timed boundary pin in {path}")
        for (slice_name, port), (direction, _, time, insertion, _) in rows.items():
            delay = early_delay(direction, time, insertion, hold_uncertainty)
            if delay < port_early.get((port, direction), (math.inf,))[0]:
                port_early[(port, direction)] = (delay, slice_name)

    with open(arguments.current) as handle:
        lines = handle.read().splitlines()
    lines = [re.sub(r"\s+;#.*$", "", line) for line in lines if not line.startswith("# Interim:")]

    out = []
    if figures["interim"] != "0":
        out.append(f"# Interim: top parasitics {figures['top_parasitics']}, top clock {figures['top_clock']}.")

    # BUDGET OF EACH INTERFACE AND DIRECTION
    # -max covers the latest port of the group and -min the earliest, each with its margin. A -min stays at 0 or
    # below, the range that the slice's sign-off configuration accepts.
    rows = []
    matched = set()
    section = ""
    for line in lines:
        heading = SECTION.match(line)
        if heading:
            section = heading.group(1)
        found = DELAY.match(line)
        if not found:
            out.append(line)
            continue
        kind, side, value, patterns, _ = found.groups()
        current = float(value)
        ports = sorted(
            key for key in port_late.keys() | port_early.keys()
            if key[1] == kind and any(fnmatch.fnmatchcase(key[0], pattern) for pattern in patterns.split()))
        matched.update(ports)
        figures_of_side = port_late if side == "max" else port_early
        timed = [(figures_of_side[key][0], key[0], figures_of_side[key][1]) for key in ports if key in figures_of_side]
        interface = interface_name(section, patterns)
        if not timed:
            out.append(f"{line}  ;# no timed flat path, kept")
            rows.append((interface, patterns, kind, side, current, None, "", current))
            continue
        if side == "max":
            flat, port, slice_name = max(timed)
            derived = math.ceil((flat + arguments.margin) * 10) / 10
        else:
            flat, port, slice_name = min(timed)
            needed = flat - arguments.block_hold - arguments.hold_margin
            derived = min(0.0, math.floor(needed * 10) / 10)
        out.append(line.replace(f"-{side} {value} ", f"-{side} {number(derived)} ", 1))
        rows.append((interface, patterns, kind, side, current, flat, f"{slice_name}/{port}", derived))

    missing = sorted((port_late.keys() | port_early.keys()) - matched)
    if missing:
        sys.exit("derive_budgets: ports in no group of the budget file: " +
                 " ".join(f"{port}({direction})" for port, direction in missing))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    with open(arguments.comparison, "w") as handle:
        handle.write("# interface  ports  direction  side  current_ps  flat_ps  worst_port  derived_ps\n")
        for interface, patterns, kind, side, current, flat, worst, derived in rows:
            shown = "-" if flat is None else f"{flat:.1f}"
            handle.write(f"{interface.replace(' ', '_'):<26} {patterns.replace(' ', ','):<16} {kind:<6} {side:<3} "
                         f"{number(current):>7} {shown:>7}  {worst or '-':<32} {number(derived):>7}\n")

    tighter = sum(1 for row in rows if row[3] == "max" and row[7] > row[4])
    tighter += sum(1 for row in rows if row[3] == "min" and row[7] < row[4])
    print(f"budget_interim {figures['interim']}")
    print(f"budget_ports_timed {len(port_late.keys() | port_early.keys())}")
    print(f"budget_ports_untimed {len(untimed - {port for port, _ in port_late.keys() | port_early.keys()})}")
    print(f"budget_lines_tighter {tighter}")
    for interface, patterns, kind, side, current, flat, worst, derived in rows:
        name = re.sub(r"[^a-z0-9]+", "_", patterns.split()[0].lower()).strip("_")
        print(f"budget_{name}_{kind}_{side}_ps {number(derived)}")
        print(f"budget_{name}_{kind}_{side}_current_ps {number(current)}")
        if flat is not None:
            print(f"budget_{name}_{kind}_{side}_flat_ps {flat:.1f}")


if __name__ == "__main__":
    main()
