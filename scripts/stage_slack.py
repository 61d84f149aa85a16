#!/usr/bin/env python3
"""Worst setup slack per pipeline stage of the CPE combiner, from an endpoint report."""
import re
import sys

STAGES = [
    ("2 sum registers", r"hold_|arrived|open_q|tag_q|active_q|remaining_q|release"),
    ("3 carry-save total", r"total_|magnitude_"),
    ("4 normalization and fold", r"fold_"),
    ("vectoring", r"u_cordic\.(?:x|y|z|mirror|zero)\[(\d+)\]"),
    ("5 vectoring iteration 0", r"u_cordic\.octant"),
    ("13 phase register", r"phase_high"),
]


def main(path):
    worst = {}
    lines = 0
    with open(path) as report:
        for line in report:
            match = re.match(r"^Endpoint (\S+), slack (-?[\d.]+), from (\S+)", line)
            if not match:
                continue
            lines += 1
            endpoint = match.group(1)
            slack = float(match.group(2))
            stage = "other"
            for name, pattern in STAGES:
                found = re.search(pattern, endpoint)
                if found:
                    stage = name
                    if found.groups():
                        iteration = int(found.group(1)) - 1
                        stage = f"{5 + iteration} vectoring iteration {iteration}"
                    break
            worst[stage] = min(slack, worst.get(stage, slack))
    if lines == 0:
        print(f"no endpoint lines in {path}", file=sys.stderr)
        return 1
    for stage in sorted(worst, key=lambda name: (len(name.split()[0]), name)):
        print(f"stage_slack_ps {worst[stage]:8.1f}  {stage}")
    print(f"endpoints {lines}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
