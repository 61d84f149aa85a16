#!/usr/bin/env python3
"""Copy a structural netlist with some ports of its top module turned into internal wires."""
import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: remove_ports.py NETLIST_IN NETLIST_OUT TOP PORT...")
source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()

# MODULE HEADER
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
if header is None:
    sys.exit(f"remove_ports: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
kept = [name for name in names if name not in ports]
body_start = header.end()
module_end = text.index("endmodule", body_start)
body = text[body_start:module_end]

# DECLARATIONS
# A removed output keeps its net as a wire, so its drivers stay in place and drive nothing outside.
for port in ports:
    pattern = re.compile(r"^(\s*)(input|output|inout)(\s[^;]*?)?\s" + re.escape(port) + r"\s*;", re.M)
    body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", body, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no declaration of port {port} in {source}")

ports_text = ",\n    ".join(kept)
out = text[:header.start()] + f"module {top} ({ports_text});" + body + text[module_end:]
open(target, "w").write(out)
print(f"ports_removed {len(ports)}")
print(f"ports_kept {len(kept)}")
