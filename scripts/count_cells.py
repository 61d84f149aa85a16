#!/usr/bin/env python3
"""Count cells, flops and macros of a structural netlist or a DEF."""
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO = re.compile(r"^(fakeram|fakeregfile|pdcch_slice)")
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_verilog(text):
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
        master = match.group(1)
        if master not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            yield master


def masters_from_def(text):
    section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section, re.M):
        yield match.group(1)


path = sys.argv[1]
text = open(path).read()
masters = list(masters_from_def(text) if path.endswith(".def") else masters_from_verilog(text))
cells = [m for m in masters if not SKIP.match(m)]
counts = {
    "cells": len(cells),
    "flops": sum(1 for m in cells if FLOP.match(m)),
    "scan_flops": sum(1 for m in cells if m.startswith("SDF")),
    "macros": sum(1 for m in cells if MACRO.match(m)),
    "clock_gates": sum(1 for m in cells if m.startswith("ICG")),
}
if counts["cells"] == 0:
    sys.exit(f"count_cells: no cells found in {path}")
for key, value in counts.items():
    print(f"{key} {value}")
