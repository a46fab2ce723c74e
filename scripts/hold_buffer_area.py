#!/usr/bin/env python3
"""Area of the cells that the hold repairs added, and of every delay cell, against the total standard-cell area of a final DEF."""

import argparse
import collections
import os
import sys

from layout_cells import LayoutError, flavour, is_physical, read_def, read_lef


class ListError(Exception):
    pass


def read_list(path):
    """Description and (instance, master) pairs of one step's list of added cells."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ListError(f'{path}: {error.strerror}')
    if not lines or not lines[0].startswith('# '):
        raise ListError(f'{path}: no comment line naming the step')
    cells = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 2:
            raise ListError(f'{path}:{number}: not INSTANCE MASTER: {line[:80]!r}')
        cells.append((fields[0].replace('\\', ''), fields[1]))
    return lines[0][2:].strip(), cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('design', help='final DEF')
    parser.add_argument('lefs', nargs='+', help='LEF files with every master of the DEF')
    parser.add_argument('--hold-lists', nargs='+', default=[], metavar='LIST',
                        help='lists of the cells that a hold repair added')
    parser.add_argument('--mixed-lists', nargs='*', default=[], metavar='LIST',
                        help='lists of repairs that add setup and hold cells in one call')
    parser.add_argument('--limit', type=float, default=7.0, help='largest share of cell area in percent')
    args = parser.parse_args()
    if not args.hold_lists:
        print('hold_buffer_area FAIL  no list of hold cells given')
        return 1

    try:
        design = read_def(args.design)
        macros = read_lef(args.lefs)
        lists = [(path, 'mixed' if path in args.mixed_lists else 'hold', *read_list(path))
                 for path in args.hold_lists + args.mixed_lists]
    except (OSError, LayoutError, ListError) as error:
        print(f'hold_buffer_area FAIL  {error}')
        return 1

    missing = sorted({component['master'] for component in design.components} - set(macros))
    if missing:
        print(f'hold_buffer_area FAIL  no LEF size for {len(missing)} masters, e.g. {missing[0]}')
        return 1

    # Cell area; taps, fillers, decaps and macros are left out of the total
    cells = {}
    total_area = 0.0
    for component in design.components:
        master = component['master']
        cells[component['name']] = master
        if flavour(master) is None or is_physical(master):
            continue
        total_area += macros[master]['width'] * macros[master]['height']
    if total_area <= 0:
        print('hold_buffer_area FAIL  no standard cells found')
        return 1

    print(f'design           {design.name} ({args.design})')
    print(f'cell_area        {total_area:.2f} um2 (kit cells without taps, fillers and decaps)')

    for path, _, _, entries in lists:
        strange = sorted({master for _, master in entries} - set(macros))
        if strange:
            print(f'hold_buffer_area FAIL  {path}: {len(strange)} masters without a LEF, e.g. {strange[0]}')
            return 1

    # Listed cells in the final layout, each counted once, by its final master
    failed = False
    counted = {}
    for path, kind, description, entries in lists:
        present = 0
        gone = 0
        repeated = 0
        area = 0.0
        for name, _ in entries:
            if name not in cells:
                gone += 1
                continue
            master = cells[name]
            if flavour(master) is None or is_physical(master):
                print(f'hold_list        FAIL  {os.path.basename(path)}: {name} is a {master}, not a standard cell')
                failed = True
                continue
            if name in counted:
                repeated += 1
                continue
            counted[name] = kind
            present += 1
            area += macros[master]['width'] * macros[master]['height']
        repeats = f', {repeated} in an earlier list' if repeated else ''
        print(f'hold_list        {os.path.basename(path)} {kind} {len(entries)} listed, {present} counted, '
              f'{gone} gone{repeats}, {area:.2f} um2 ({description})')

    # Delay cells outside the lists
    # Placement and slew repairs also use the kit's delay cells as plain buffers, and a buffer can be
    # resized into one later. Whatever step put them in, they count with the hold cells, so the share
    # that is judged does not rest on how each step was listed.
    unlisted = sorted((component['name'], component['master']) for component in design.components
                      if component['master'].startswith('HB') and component['name'] not in counted)
    by_master = collections.Counter(master for _, master in unlisted)
    for name, _ in unlisted:
        counted[name] = 'delay'
    masters_text = ', '.join(f'{master} {count}' for master, count in sorted(by_master.items())) or 'none'
    print(f'hold_unlisted    {len(unlisted)} delay cells in no list, counted ({masters_text})')

    masters = collections.Counter(cells[name] for name in counted)
    for master, count in sorted(masters.items()):
        print(f'hold_master      {master} {count}')

    def share(kinds):
        names = [name for name, kind in counted.items() if kind in kinds]
        area = sum(macros[cells[name]]['width'] * macros[cells[name]]['height'] for name in names)
        return 100.0 * area / total_area, len(names), area

    percent, count, area = share({'hold'})
    print(f'hold_only        {percent:.2f}% ({count} cells, {area:.2f} um2; without the mixed lists)')
    percent, count, area = share({'hold', 'mixed', 'delay'})
    verdict = 'PASS' if percent <= args.limit and not failed else 'FAIL'
    print(f'hold_buffer_area {verdict}  {percent:.2f}% ({count} cells, {area:.2f} um2; limit {args.limit:g}%; '
          f'all lists and every delay cell)')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
