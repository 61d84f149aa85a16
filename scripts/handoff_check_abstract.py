#!/usr/bin/env python3
import argparse
import re
import sys

# DEF orientation as (x, y) -> (x', y') within a box of width w and height h, placed at its lower left corner
ORIENTATIONS = {
    'N': lambda x, y, w, h: (x, y),
    'S': lambda x, y, w, h: (w - x, h - y),
    'FN': lambda x, y, w, h: (w - x, y),
    'FS': lambda x, y, w, h: (x, h - y),
    'W': lambda x, y, w, h: (h - y, x),
    'E': lambda x, y, w, h: (y, w - x),
    'FW': lambda x, y, w, h: (y, x),
    'FE': lambda x, y, w, h: (h - y, w - x),
}
EDGES = ('west', 'east', 'south', 'north')


class InputError(Exception):
    pass


def read_lef(path, cell):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'DATABASE\s+MICRONS\s+(\d+)', text)
    macro = re.search(rf'^\s*MACRO\s+{re.escape(cell)}\s*$(.*?)^\s*END\s+{re.escape(cell)}\s*$', text, re.M | re.S)
    if not macro:
        raise InputError(f'{path} has no macro {cell}')
    body = macro.group(1)
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
    if not size:
        raise InputError(f'{path}: macro {cell} has no SIZE')
    origin = re.search(r'^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;', body, re.M)
    pins = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
        name, pin_body = match.groups()
        use = re.search(r'^\s*USE\s+(\w+)\s*;', pin_body, re.M)
        pins[name] = {'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes(pin_body, name)}
    obstruction = re.search(r'^\s*OBS\s*$(.*?)^\s*END\s*$', body, re.M | re.S)
    return {
        'size': (float(size.group(1)), float(size.group(2))),
        'origin': (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        'units': int(units.group(1)) if units else 1000,
        'pins': pins,
        'obstructions': shapes(obstruction.group(1), 'OBS') if obstruction else [],
    }


def shapes(body, owner):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            if layer is None or len(words) != 5:
                raise InputError(f'{owner}: unreadable shape {line.strip()}')
            found.append((layer, tuple(float(value) for value in words[1:])))
        elif words[0] not in ('PORT', 'END', 'CLASS', 'DIRECTION', 'USE', 'SHAPE', 'ANTENNAGATEAREA',
                              'ANTENNADIFFAREA', 'ANTENNAMODEL', 'ANTENNAPARTIALMETALAREA'):
            raise InputError(f'{owner}: unknown statement {line.strip()}')
    return found


def def_statements(path, section):
    with open(path) as handle:
        text = handle.read()
    header = {}
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    die = re.search(r'^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;', text, re.M)
    if not units or not die:
        raise InputError(f'{path} has no UNITS or rectangular DIEAREA')
    header['units'] = int(units.group(1))
    header['die'] = tuple(int(value) for value in die.groups())
    block = re.search(rf'^{section}\s+\d+\s*;(.*?)^END\s+{section}', text, re.M | re.S)
    if not block:
        raise InputError(f'{path} has no {section} section')
    statements = [' '.join(item.split()) for item in block.group(1).split(';') if item.strip()]
    return header, statements


def read_def_pins(path):
    header, statements = def_statements(path, 'PINS')
    pins = {}
    for statement in statements:
        name = re.match(r'-\s+(\S+)', statement)
        if not name:
            raise InputError(f'{path}: unreadable pin {statement[:80]}')
        pin = pins.setdefault(name.group(1), {'shapes': [], 'use': 'SIGNAL'})
        use = re.search(r'\+\s+USE\s+(\w+)', statement)
        if use:
            pin['use'] = use.group(1)
        # Each port holds its layers and rectangles, then its placement.
        for port in re.split(r'\+\s+PORT\b', statement)[1:] if '+ PORT' in statement else [statement]:
            place = re.search(r'\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', port)
            rects = re.findall(r'\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+)?'
                               r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', port)
            if not place or not rects:
                raise InputError(f'{path}: pin {name.group(1)} has a port without a placed rectangle')
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in rects:
                xl, yl, xh, yh = (int(value) for value in corners)
                points = [turn(orientation, px, py) for px, py in ((xl, yl), (xh, yh))]
                xs = sorted(point[0] + x for point in points)
                ys = sorted(point[1] + y for point in points)
                pin['shapes'].append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return header, pins


def turn(orientation, x, y):
    # Pin shapes turn about the pin's own location.
    turns = {'N': (x, y), 'S': (-x, -y), 'FN': (-x, y), 'FS': (x, -y),
             'W': (-y, x), 'E': (y, -x), 'FW': (y, x), 'FE': (-y, -x)}
    if orientation not in turns:
        raise InputError(f'unknown orientation {orientation}')
    return turns[orientation]


def read_def_instances(path, cell):
    header, statements = def_statements(path, 'COMPONENTS')
    instances = {}
    for statement in statements:
        match = re.match(rf'-\s+(\S+)\s+{re.escape(cell)}\b(.*)', statement)
        if not match:
            continue
        place = re.search(r'\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', match.group(2))
        if not place:
            raise InputError(f'{path}: instance {match.group(1)} of {cell} is not placed')
        instances[match.group(1)] = (int(place.group(1)), int(place.group(2)), place.group(3))
    return header, instances


def footprint(instance, width, height):
    x, y, orientation = instance
    if orientation not in ORIENTATIONS:
        raise InputError(f'unknown orientation {orientation}')
    if orientation in ('W', 'E', 'FW', 'FE'):
        return (x, y, x + height, y + width)
    return (x, y, x + width, y + height)


def local_edge_in_top(orientation, edge, width, height):
    # Where a block edge lands, as the top's edge of the footprint.
    middle = {'west': (0, height / 2), 'east': (width, height / 2),
              'south': (width / 2, 0), 'north': (width / 2, height)}[edge]
    x, y = ORIENTATIONS[orientation](middle[0], middle[1], width, height)
    turned = orientation in ('W', 'E', 'FW', 'FE')
    span_x, span_y = (height, width) if turned else (width, height)
    if x == 0:
        return 'west'
    if x == span_x:
        return 'east'
    if y == 0:
        return 'south'
    if y == span_y:
        return 'north'
    raise InputError(f'edge {edge} does not land on an edge under {orientation}')


def main():
    parser = argparse.ArgumentParser(
        description="Hold a block's LEF abstract to its own DEF, and the top's placement of it to the abstract's size.")
    parser.add_argument('--lef', required=True)
    parser.add_argument('--block-def', required=True)
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--cell', required=True)
    parser.add_argument('--layers', required=True, help='routing layers the block may use, lowest first')
    parser.add_argument('--channel-max', type=float, required=True, help='widest channel between rows, in um')
    parser.add_argument('--instances', type=int, required=True, help='copies of the block in the top')
    options = parser.parse_args()
    layers = options.layers.split()
    failures = []

    def fail(key, text):
        failures.append(key)
        print(f'{key} {text}')

    try:
        lef = read_lef(options.lef, options.cell)
        block, def_pins = read_def_pins(options.block_def)
        top, instances = read_def_instances(options.top_def, options.cell)
    except (OSError, InputError, ValueError) as error:
        print(f'failed unreadable_input {error}')
        return 1

    units = block['units']
    width = round(lef['size'][0] * units)
    height = round(lef['size'][1] * units)
    print(f'lef {options.lef}')
    print(f'block_def {options.block_def}')
    print(f'top_def {options.top_def}')
    print(f'abstract_size_um {lef["size"][0]:g} {lef["size"][1]:g}')

    # OUTLINE
    die = block['die']
    if lef['origin'] != (0.0, 0.0) or (die[2] - die[0], die[3] - die[1]) != (width, height) or die[:2] != (0, 0):
        fail('outline_mismatch', f'die {die} against abstract {width} x {height} at {lef["origin"]}')

    # PINS AGAINST THE DEF
    def lef_rects(pin):
        return sorted((layer, tuple(round(value * units) for value in rect)) for layer, rect in pin['shapes'])

    compared = 0
    for name, pin in sorted(def_pins.items()):
        compared += 1
        if name not in lef['pins']:
            fail('pin_missing_in_lef', name)
            continue
        want = sorted(pin['shapes'])
        have = lef_rects(lef['pins'][name])
        close = len(want) == len(have) and all(
            a[0] == b[0] and all(abs(p - q) <= 1 for p, q in zip(a[1], b[1])) for a, b in zip(want, have))
        if not close:
            fail('pin_shape_mismatch', f'{name} def {want[:2]} lef {have[:2]}')
    for name in sorted(set(lef['pins']) - set(def_pins)):
        fail('pin_missing_in_def', name)
    print(f'pins_compared {compared}')

    # SUPPLY PINS
    for use in ('POWER', 'GROUND'):
        supplies = [name for name, pin in lef['pins'].items() if pin['use'] == use and pin['shapes']]
        print(f'supply_pins_{use.lower()} {" ".join(supplies) or "none"}')
        if not supplies:
            fail('supply_pin_missing', use)

    # OBSTRUCTIONS
    blocked = sorted({layer for layer, _ in lef['obstructions'] if layer in layers or re.fullmatch(r'M\d+', layer)},
                     key=lambda name: int(name[1:]) if name[1:].isdigit() else 0)
    print(f'obstruction_layers {" ".join(blocked) or "none"}')
    for layer in layers:
        if layer not in blocked:
            fail('obstruction_missing', layer)
    for layer in blocked:
        if layer not in layers:
            fail('obstruction_above_block_layers', layer)
    for name, pin in lef['pins'].items():
        for layer, _ in pin['shapes']:
            if layer not in layers:
                fail('pin_layer_outside_block_layers', f'{name} {layer}')
    beyond = 0.0
    for layer, (xl, yl, xh, yh) in lef['obstructions']:
        beyond = max(beyond, -xl, -yl, xh - lef['size'][0], yh - lef['size'][1])
    print(f'obstruction_beyond_outline_um {beyond:.3f}')

    # PLACEMENT IN THE TOP
    if top['units'] != units:
        fail('units_mismatch', f'top {top["units"]} block {units}')
    print(f'instances {" ".join(sorted(instances)) or "none"}')
    if len(instances) != options.instances:
        fail('instance_count', f'{len(instances)} placed, {options.instances} expected')
    boxes = {name: footprint(place, width, height) for name, place in instances.items()}
    tdie = top['die']
    for name, box in sorted(boxes.items()):
        print(f'footprint {name} {instances[name][2]} ' + ' '.join(f'{value / units:g}' for value in box))
        if box[0] < tdie[0] or box[1] < tdie[1] or box[2] > tdie[2] or box[3] > tdie[3]:
            fail('instance_outside_die', name)
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail('instances_overlap', f'{first} {second}')
    columns = sorted({(box[0], box[2]) for box in boxes.values()})
    rows = sorted({(box[1], box[3]) for box in boxes.values()})
    if len(columns) * len(rows) != len(boxes) or len(boxes) != options.instances:
        fail('instances_off_grid', f'{len(columns)} columns and {len(rows)} rows for {len(boxes)} instances')
    for lower, upper in zip(rows, rows[1:]):
        channel = (upper[0] - lower[1]) / units
        print(f'channel_um {channel:g}')
        if channel <= 0 or channel > options.channel_max:
            fail('channel_width', f'{channel:g} um against at most {options.channel_max:g}')
    spine = None
    if len(columns) == 2 and columns[0][1] < columns[1][0]:
        spine = (columns[0][1], columns[1][0])
        print(f'spine_span_um {spine[0] / units:g} {spine[1] / units:g}')
    else:
        fail('no_spine_between_columns', str(columns))

    # SPINE-FACING EDGE
    facing = set()
    if spine:
        for name, box in boxes.items():
            top_edge = 'east' if box[2] == spine[0] else 'west' if box[0] == spine[1] else None
            if top_edge is None:
                fail('instance_not_at_spine', name)
                continue
            local = [edge for edge in EDGES
                     if local_edge_in_top(instances[name][2], edge, width, height) == top_edge]
            facing.update(local)
    if len(facing) != 1:
        fail('spine_edge_unclear', ' '.join(sorted(facing)) or 'none')
    else:
        edge = facing.pop()
        print(f'spine_facing_edge {edge}')
        off_edge = []
        for name, pin in lef['pins'].items():
            if pin['use'] != 'SIGNAL':
                continue
            for _, (xl, yl, xh, yh) in pin['shapes']:
                on_edge = {'west': xl == 0, 'east': xh == lef['size'][0],
                           'south': yl == 0, 'north': yh == lef['size'][1]}[edge]
                if not on_edge:
                    off_edge.append(name)
        print(f'signal_pins_off_spine_edge {len(off_edge)}')
        for name in off_edge[:10]:
            fail('pin_off_spine_edge', name)
        if len(off_edge) > 10:
            failures.append('pin_off_spine_edge')

    if failures:
        print('failed ' + ' '.join(sorted(set(failures))))
        return 1
    print('passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
