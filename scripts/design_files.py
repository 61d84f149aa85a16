#!/usr/bin/env python3
"""Print one field of a design description (top, files, inc) for make."""
import json
import sys

design = json.load(open(sys.argv[1]))
value = design[sys.argv[2]]
if isinstance(value, list):
    print(" ".join(value))
else:
    print(value)
