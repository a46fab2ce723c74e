#!/usr/bin/env python3
"""Area of hold buffers against the total standard-cell area of a final DEF."""

import argparse
import collections
import re
import sys

from layout_cells import LayoutError, flavour, is_physical, read_def, read_lef


def prefix(name):
    found = re.match(r'[A-Za-z]+(?:_[A-Za-z]+)*', name.rsplit('/', 1)[-1])
    return found.group(0) if found else name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('design', help='final DEF')
    parser.add_argument('lefs', nargs='+', help='LEF files with every master of the DEF')
    parser.add_argument('--limit', type=float, default=7.0, help='largest hold-buffer share of cell area in percent')
    # Hold repair names its buffers hold followed by a number. The new buffers since --before are listed
    # by name prefix, so that a change of that naming shows.
    parser.add_argument('--pattern', default=r'(^|/)hold\d+$', help='instance names of hold buffers')
    parser.add_argument('--before', help='DEF of a stage before hold repair')
    args = parser.parse_args()

    try:
        design = read_def(args.design)
        macros = read_lef(args.lefs)
        before = read_def(args.before) if args.before else None
    except (OSError, LayoutError) as error:
        print(f'hold_buffer_area FAIL  {error}')
        return 1

    # Areas; taps, fillers, decaps and macros are left out of the total
    pattern = re.compile(args.pattern)
    missing = sorted({component['master'] for component in design.components} - set(macros))
    if missing:
        print(f'hold_buffer_area FAIL  no LEF size for {len(missing)} masters, e.g. {missing[0]}')
        return 1
    total_area = 0.0
    hold_area = 0.0
    hold_masters = collections.Counter()
    holds = []
    for component in design.components:
        master = component['master']
        if flavour(master) is None or is_physical(master):
            continue
        area = macros[master]['width'] * macros[master]['height']
        total_area += area
        if pattern.search(component['name']):
            hold_area += area
            hold_masters[master] += 1
            holds.append(component['name'])

    print(f'design           {design.name} ({args.design})')
    print(f'cell_area        {total_area:.2f} um2 (kit cells without taps, fillers and decaps)')
    for master, count in sorted(hold_masters.items()):
        print(f'hold_master      {master} {count}')

    # New buffers since a stage before repair
    failed = False
    if before is not None:
        earlier = {component['name'] for component in before.components}
        reused = [name for name in holds if name in earlier]
        if reused:
            print(f'hold_names       FAIL  {len(reused)} hold-named instances exist before repair, e.g. {reused[0]}')
            failed = True
        added = collections.Counter()
        for component in design.components:
            master = component['master']
            if component['name'] in earlier or is_physical(master):
                continue
            if master.startswith(('BUF', 'HB', 'CKINV', 'INV')):
                added[prefix(component['name'])] += 1
        for name, count in sorted(added.items()):
            print(f'new_buffers      {name} {count}')

    if total_area <= 0:
        print('hold_buffer_area FAIL  no standard cells found')
        return 1
    share = 100.0 * hold_area / total_area
    verdict = 'PASS' if share <= args.limit and not failed else 'FAIL'
    print(f'hold_buffer_area {verdict}  {share:.2f}% ({len(holds)} cells, {hold_area:.2f} um2; limit {args.limit:g}%)')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
