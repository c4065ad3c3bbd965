#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tech', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--gds', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    # The technology file names its LEFs relative to the DEF's folder, so a
    # DEF read from anywhere else loses its vias with only a warning. Every
    # LEF is given here by its absolute path instead.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f'stream_gds: {arguments.def_file} has no cell {arguments.top}')

    # the LEF views of the cells are replaced by their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA_'):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    top = merged.cell(arguments.top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f'stream_gds: cell {cell.name} has no layout')
            errors += 1
        elif cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f'stream_gds: cell {cell.name} is not placed')
            errors += 1

    # The signal routing uses the technology LEF's own vias, which the
    # reader makes into VIA_ cells. They are lost without a warning when the
    # LEF is not found, so each must be placed and drawn.
    via_names = set()
    for path in arguments.lef:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 3 and words[0] == 'VIA' and words[2] == 'DEFAULT':
                    via_names.add(words[1])
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.cell_inst.size()
    signal_vias = 0
    for name in sorted(via_names):
        cell = merged.cell('VIA_' + name)
        count = placed.get('VIA_' + name, 0)
        if count and (cell is None or cell.is_empty()):
            print(f'stream_gds: via {name} is placed {count} times but has no shapes')
            errors += 1
        if count:
            print(f'stream_gds: via {name} placed {count} times')
        signal_vias += count
    if signal_vias == 0:
        print('stream_gds: no technology via is placed, the routing lost its vias')
        errors += 1

    if errors:
        sys.exit(f'stream_gds: {errors} errors, {arguments.out} not written')
    merged.write(arguments.out)
    print(f'stream_gds: wrote {arguments.out}')


if __name__ == '__main__':
    main()
