#!/usr/bin/env python3
"""Copy a netlist with one gate changed in function, for the equivalence check's self-test."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swap_gate.py NETLIST_IN NETLIST_OUT TOP")
source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
AND2 = re.compile(r"^AND2(x\d+_ASAP7_75t_\w+)$")
FLOP = re.compile(r"^S?DF")
BUFFER = re.compile(r"^(INV|BUF|HB)")

# NETS AND DRIVERS
instances = {}
drivers = {}
for match in INSTANCE.finditer(text):
    name = match.group(2).strip()
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    instances[name] = (match, pins)
    for output in ("Y", "QN", "Q"):
        if output in pins:
            drivers[pins[output]] = name

module = re.search(r"^module\s+" + re.escape(top) + r"\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
if module is None:
    sys.exit(f"swap_gate: no module {top} in {source}")
output_bits = []
for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", module.group(1), re.M):
    if high:
        output_bits += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
    else:
        output_bits.append(name)

# CHOICE
# The gate is the AND2 at the D pin of the first output's port register, found back through buffers and
# inverters. Turned into an OR2, it changes what the port shows one cycle later, so the checker can show the
# difference instead of running out of time on a fault deep inside.
def port_register_gate(net):
    for _ in range(4):
        if net not in drivers:
            return None
        match, pins = instances[drivers[net]]
        cell = match.group(1)
        if FLOP.match(cell):
            gate = drivers.get(pins.get("D"))
            return gate if gate and AND2.match(instances[gate][0].group(1)) else None
        if not BUFFER.match(cell) or "A" not in pins:
            return None
        net = pins["A"]
    return None


chosen = next((gate for gate in map(port_register_gate, output_bits) if gate), None)
if chosen is None:
    sys.exit("swap_gate: no port register with an AND2 at its D pin")
match = instances[chosen][0]
cell = match.group(1)
swapped = "OR2" + AND2.match(cell).group(1)
open(target, "w").write(text[:match.start(1)] + swapped + text[match.start(1) + len(cell):])
print(f"swapped_instance {chosen}")
print(f"swapped_cell {cell} {swapped}")
