#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

from handoff_check_abstract import InputError, footprint, read_def_instances, read_lef


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def compare_cell(block, top, name):
    # Geometry per layer, merged, so that shapes drawn twice over count once; then the children by name
    want_cell, have_cell = block.cell(name), top.cell(name)
    want_layers, have_layers = layers(block), layers(top)
    differing = []
    doubled = False
    for key in sorted(set(want_layers) | set(have_layers)):
        want = db.Region(want_cell.shapes(want_layers[key])) if key in want_layers else db.Region()
        have = db.Region(have_cell.shapes(have_layers[key])) if key in have_layers else db.Region()
        if want.count() == 0 and have.count() == 0:
            continue
        if not (want ^ have).is_empty():
            differing.append(f'{key[0]}/{key[1]}')
        elif have.count() > want.count():
            doubled = True
    children = {}
    for cell, which in ((want_cell, 0), (have_cell, 1)):
        for instance in cell.each_inst():
            entry = children.setdefault(instance.cell.name, [0, 0])
            entry[which] += instance.size()
    if any(entry[0] != entry[1] for entry in children.values()):
        differing.append('children')
    return differing, doubled


def main():
    parser = argparse.ArgumentParser(
        description="Check that the top's GDS holds the block's GDS, whole, at the places that the top's DEF gives.")
    parser.add_argument('--top-gds', required=True)
    parser.add_argument('--block-gds', required=True)
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--cell', required=True)
    parser.add_argument('--instances', type=int, required=True)
    options = parser.parse_args()
    failures = []

    def fail(key, text):
        failures.append(key)
        print(f'{key} {text}')

    try:
        lef = read_lef(options.lef, options.cell)
        _, placed = read_def_instances(options.top_def, options.cell)
        block = db.Layout()
        block.read(options.block_gds)
        top = db.Layout()
        top.read(options.top_gds)
    except (OSError, RuntimeError, InputError, ValueError) as error:
        print(f'failed unreadable_input {error}')
        return 1

    print(f'top_gds {options.top_gds}')
    print(f'block_gds {options.block_gds}')
    block_tops = [cell.name for cell in block.top_cells()]
    if block_tops != [options.cell]:
        print(f'failed block_top_cell {" ".join(block_tops)}')
        return 1
    if not top.has_cell(options.cell):
        print(f'failed block_cell_missing_in_top {options.cell}')
        return 1

    # CONTENT
    if block.dbu != top.dbu:
        print(f'failed database_units {block.dbu} {top.dbu}')
        return 1
    names = [options.cell] + sorted(block.cell(index).name for index in block.cell(options.cell).called_cells())
    empty = [name for name in names if block.cell(name).is_empty()]
    doubled = []
    for name in names:
        if not top.has_cell(name):
            fail('cell_missing_in_top', name)
            continue
        differing, twice = compare_cell(block, top, name)
        if differing:
            fail('cell_differs', f'{name} {" ".join(differing)}')
        if twice:
            doubled.append(name)
    print(f'cells_compared {len(names)}')
    print(f'empty_cells_in_block {" ".join(empty) or "none"}')
    print(f'cells_with_shapes_drawn_twice_in_top {len(doubled)}')

    # PLACES
    width, height = lef['size']
    units = lef['units']
    expected = {tuple(round(value / units * 1000) for value in footprint(place, round(width * units),
                                                                         round(height * units)))
                for place in placed.values()}
    found = []
    for cell in top.top_cells():
        for instance in cell.each_inst():
            if instance.cell.name != options.cell:
                continue
            if instance.is_regular_array():
                fail('instance_array', 'the block is placed as an array')
                continue
            box = instance.dcplx_trans * db.DBox(0, 0, width, height)
            found.append(tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top)))
    print(f'block_instances_in_gds {len(found)}')
    if len(found) != options.instances:
        fail('instance_count', f'{len(found)} in the GDS, {options.instances} expected')
    for box in sorted(found):
        print('instance_nm ' + ' '.join(str(value) for value in box))
        if box not in expected:
            fail('instance_not_in_def', ' '.join(str(value) for value in box))
    for box in sorted(expected - set(found)):
        fail('def_instance_missing_in_gds', ' '.join(str(value) for value in box))

    if failures:
        print('failed ' + ' '.join(sorted(set(failures))))
        return 1
    print('passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
