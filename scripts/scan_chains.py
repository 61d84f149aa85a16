#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^D([HL])Lx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port: (direction, msb, lsb)
        self.ranges = {}      # bus net: (msb, lsb)
        self.instances = {}   # instance: (cell, {pin: [net bits, MSB first]})
        self.spans = {}       # instance: (start, end) offsets of its statement in the text
        self.alias = {}
        self.loads = None


def bits_of(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def parse_expression(tokens, position, ranges):
    """Bits of a connection, MSB first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, ranges)
            bits.extend(part)
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        size, value = token.split("'", 1)
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base]) if not re.search("[xXzZ]", digits) else None
        width = int(size)
        return [f"1'b{(number >> bit) & 1}" if number is not None else "1'bx" for bit in range(width - 1, -1, -1)], \
            position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            second = int(tokens[position + 3])
            step = -1 if first >= second else 1
            return [f"{name}[{bit}]" for bit in range(first, second + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return bits_of(name, ranges), position


def parse(path):
    text = open(path).read()
    modules = {}
    matches = list(TOKEN.finditer(text))
    tokens = [match.group(0) for match in matches if not match.group(0).startswith(("//", "/*"))]
    offsets = [match.start() for match in matches if not match.group(0).startswith(("//", "/*"))]
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            direction = token
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if direction != "wire":
                        module.ports[name] = (direction, msb, lsb)
                position += 1
            position += 1
            continue
        if token == "assign":
            left, position = parse_expression(tokens, position + 1, module.ranges)
            right, position = parse_expression(tokens, position + 1, module.ranges)
            for target, source in zip(left, right):
                module.alias[target] = source
            position += 1
            continue
        # An instance: CELL NAME ( .PIN(EXPR), ... );
        cell, name = token, tokens[position + 1]
        start = offsets[position]
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            bits, position = parse_expression(tokens, position + 3, module.ranges)
            pins[pin] = bits
            position += 1
        position += 1
        module.instances[name] = (cell, pins)
        module.spans[name] = (start, offsets[position] + 1)
        position += 1
    return modules, text


def resolve(module, net):
    seen = 0
    while net in module.alias and seen < 64:
        net = module.alias[net]
        seen += 1
    return net


def build_loads(module, modules):
    """Every net's input pins, as (instance, pin, bit) triples. Instance None stands for an output port."""
    module.loads = {}
    for name, (cell, pins) in module.instances.items():
        block = modules.get(cell)
        for pin, bits in pins.items():
            if block is None:
                # Bus pins belong to the memories, which are never chain elements.
                if pin in OUTPUT_PINS or len(bits) != 1:
                    continue
                indices = [None]
            else:
                direction, msb, lsb = block.ports.get(pin, ("output", None, None))
                if direction != "input":
                    continue
                indices = [None] if msb is None else \
                    list(range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1))
            for index, net in zip(indices, bits):
                module.loads.setdefault(resolve(module, net), []).append((name, pin, index))
    for port, (direction, msb, lsb) in module.ports.items():
        if direction == "output":
            for net in bits_of(port, module.ranges):
                module.loads.setdefault(resolve(module, net), []).append((None, net, None))


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def output_net(module, instance, pin):
    bits = module.instances[instance][1].get(pin, [])
    return resolve(module, bits[0]) if bits else None


def block_output(module, modules, instance, pin, index):
    cell, pins = module.instances[instance]
    direction, msb, lsb = modules[cell].ports[pin]
    bits = pins.get(pin, [])
    position = msb - index if msb >= lsb else index - msb
    return resolve(module, bits[position]) if position < len(bits) else None


def next_element(module, modules, net, index):
    """The chain element that a net reaches through buffers and inverters, with the inversion on the way."""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, inverted = frontier.pop()
        for instance, pin, bit in module.loads.get(current, []):
            if instance is None:
                if pin == f"scan_out[{index}]":
                    found.append(("end", None, inverted))
                continue
            cell = module.instances[instance][0]
            kind = base_cell(cell)
            if cell in modules:
                if pin == "scan_in":
                    found.append(("block", (instance, bit), inverted))
            elif FLOP.match(kind) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif LATCH.match(kind) and pin == "D":
                found.append(("latch", instance, inverted))
            elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                following = output_net(module, instance, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    frontier.append((following, inverted ^ bool(INVERTER.match(kind))))
    return found


def trace(module, modules, index, chains_of):
    """Elements of chain INDEX of a module: a list of (edge or latch kind, instance path) and the inversion."""
    start = resolve(module, f"scan_in[{index}]")
    elements = []
    inverted = 0
    net = start
    for _ in range(1000000):
        found = next_element(module, modules, net, index)
        if len(found) != 1:
            what = "no scan element" if not found else f"{len(found)} scan elements"
            raise ValueError(f"{module.name} chain {index}: {what} after {len(elements)} elements, net {net}")
        kind, element, inversion = found[0]
        inverted ^= inversion
        if kind == "end":
            return elements, inverted
        if kind == "flop":
            elements.append((FLOP.match(base_cell(module.instances[element][0])).group(1), element))
            inverted ^= 1
            net = output_net(module, element, "QN")
        elif kind == "latch":
            elements.append(("latch" + LATCH.match(base_cell(module.instances[element][0])).group(1), element))
            net = output_net(module, element, "Q")
        else:
            instance, bit = element
            cell = module.instances[instance][0]
            inner, inner_inverted = chains_of(cell)[bit]
            elements.extend((edge, f"{instance}/{name}") for edge, name in inner)
            inverted ^= inner_inverted
            net = block_output(module, modules, instance, "scan_out", bit)
        if net is None:
            raise ValueError(f"{module.name} chain {index}: element {elements[-1][1]} drives nothing")
    raise ValueError(f"{module.name} chain {index}: no end")


def shift_cycles(elements):
    """Cycles from a scan_in bit to its scan_out sample, with the bench's timing.

    Time counts half periods, with rising edges at even and falling edges at odd times. The bench changes
    scan_in just after a rising edge and samples scan_out just before the next one.
    """
    time = 0.2
    for kind, _ in elements:
        if kind == "H":
            time = 2 * (int(time // 2) + 1)
        elif kind == "L":
            time = 2 * int((time - 1) // 2 + 1) + 1
        elif kind == "latchL" and int(time) % 2 == 0:
            time = int(time) + 1
        elif kind == "latchH" and int(time) % 2 == 1:
            time = int(time) + 1
    return int(time // 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--break-chain", type=int, help="write a copy with this chain cut short by one flop")
    parser.add_argument("--broken-netlist")
    arguments = parser.parse_args()

    modules = {}
    texts = {}
    for path in arguments.netlist:
        parsed, text = parse(path)
        modules.update(parsed)
        for name in parsed:
            texts[name] = (path, text)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in {arguments.netlist}")
    for module in modules.values():
        build_loads(module, modules)

    cache = {}

    def chains_of(name):
        if name not in cache:
            module = modules[name]
            msb, lsb = module.ports["scan_in"][1:]
            cache[name] = [trace(module, modules, index, chains_of) for index in range(min(msb, lsb), max(msb, lsb) + 1)]
        return cache[name]

    top = modules[arguments.top]
    width = abs(top.ports["scan_in"][1] - top.ports["scan_in"][2]) + 1
    if width != arguments.chains:
        sys.exit(f"scan_chains: {arguments.top} has {width} scan inputs, {arguments.chains} expected")
    try:
        chains = chains_of(arguments.top)
    except ValueError as problem:
        sys.exit(f"scan_chains: {problem}")

    with open(arguments.table, "w") as table:
        for index, (elements, inverted) in enumerate(chains):
            flops = sum(1 for kind, _ in elements if kind in ("H", "L"))
            cycles = shift_cycles(elements)
            table.write(f"{index} {flops} {cycles} {inverted}\n")
            print(f"chain_{index}_length {flops}")
            print(f"chain_{index}_shift_cycles {cycles}")
            print(f"chain_{index}_inverted {inverted}")
    print(f"chains {len(chains)}")

    if arguments.break_chain is not None:
        # The flop in the middle of the chain takes the scan input of the flop before it, which drops that flop.
        elements = [name for kind, name in chains[arguments.break_chain][0] if kind in ("H", "L") and "/" not in name]
        if len(elements) < 3:
            sys.exit(f"scan_chains: chain {arguments.break_chain} has too few flops of its own to cut")
        middle = len(elements) // 2
        victim, skipped = elements[middle], elements[middle - 1]
        _, text = texts[arguments.top]
        start, end = top.spans[victim]
        statement = text[start:end]
        skipped_start, skipped_end = top.spans[skipped]
        source = re.search(r"\.SI\(([^()]*)\)", text[skipped_start:skipped_end])
        if source is None:
            sys.exit(f"scan_chains: no scan input on {skipped}")
        edited = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({source.group(1)})", statement, count=1)
        if edited == statement:
            sys.exit(f"scan_chains: could not rewire the scan input of {victim}")
        with open(arguments.broken_netlist, "w") as broken:
            broken.write(text[:start] + edited + text[end:])
        print(f"broken_chain {arguments.break_chain}")
        print(f"broken_flop {victim}")
        print(f"bypassed_flop {skipped}")


if __name__ == "__main__":
    main()
