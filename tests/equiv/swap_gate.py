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
CELL = re.compile(r"^([A-Z]+\d*)(x\w+?)(_ASAP7_75t_\w+)$")
FLOP = re.compile(r"^S?DF")
BUFFER = re.compile(r"^(INV|BUF|HB)")

# Pairs of functions with the same pins, each the other's dual: an AND becomes an OR, a NAND a NOR, an
# AND-OR an OR-AND, and so on. Either way the gate's output differs for some inputs.
DUALS = {}
for first, second in (("AND2", "OR2"), ("AND3", "OR3"), ("AND4", "OR4"), ("NAND2", "NOR2"), ("NAND3", "NOR3"),
                      ("AO21", "OA21"), ("AO22", "OA22"), ("AOI21", "OAI21"), ("AOI22", "OAI22"),
                      ("XOR2", "XNOR2")):
    DUALS[first], DUALS[second] = second, first

# The drives and threshold flavours that this netlist already uses, for each function.
used = {}
for cell in set(re.findall(r"^ (\w+) ", text, re.M)):
    parts = CELL.match(cell)
    if parts:
        used.setdefault(parts.group(1), set()).add(cell)


def dual_cell(cell):
    """The netlist's cell of the dual function, with the same drive and flavour if it is used, else any."""
    parts = CELL.match(cell)
    if not parts or parts.group(1) not in DUALS:
        return None
    dual = DUALS[parts.group(1)]
    same = dual + parts.group(2) + parts.group(3)
    choices = used.get(dual, set())
    if same in choices:
        return same
    flavour = sorted(choice for choice in choices if choice.endswith(parts.group(3)))
    return flavour[0] if flavour else None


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
# The gate is the first gate with a dual at the D pin of an output's port register, found back through
# buffers and inverters from the port and from the D pin. Turned into its dual, it changes what the port shows
# one cycle later, so the checker can show the difference instead of running out of time on a fault deep inside.
def through_buffers(net):
    """The first driver of NET that is neither a buffer nor an inverter, within four cells."""
    for _ in range(4):
        if net not in drivers:
            return None
        name = drivers[net]
        match, pins = instances[name]
        if not BUFFER.match(match.group(1)) or "A" not in pins:
            return name
        net = pins["A"]
    return None


def port_register_gate(port):
    register = through_buffers(port)
    if register is None or not FLOP.match(instances[register][0].group(1)):
        return None
    gate = through_buffers(instances[register][1].get("D"))
    if gate is None or dual_cell(instances[gate][0].group(1)) is None:
        return None
    return gate


chosen = next((gate for gate in map(port_register_gate, output_bits) if gate), None)
if chosen is None:
    sys.exit("swap_gate: no port register with a gate that has a dual at its D pin")
match = instances[chosen][0]
cell = match.group(1)
swapped = dual_cell(cell)
open(target, "w").write(text[:match.start(1)] + swapped + text[match.start(1) + len(cell):])
print(f"swapped_instance {chosen}")
print(f"swapped_cell {cell} {swapped}")
