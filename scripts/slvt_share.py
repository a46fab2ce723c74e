#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or flat netlist."""

import argparse
import collections
import sys

from layout_cells import LayoutError, flavour, is_physical, read_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('design', help='placed or final DEF, or a flat Verilog netlist')
    parser.add_argument('--limit', type=float, default=28.0, help='largest SLVT share in percent')
    args = parser.parse_args()

    try:
        name, instances = read_cells(args.design)
    except (OSError, LayoutError) as error:
        print(f'slvt_share FAIL  {error}')
        return 1

    # Kit cells by flavour; taps, fillers and decaps hold no logic and are left out
    counts = collections.Counter()
    physical = 0
    others = collections.Counter()
    for instance in instances:
        master = instance['master']
        kind = flavour(master)
        if kind is None:
            others[master] += 1
        elif is_physical(master):
            physical += 1
        else:
            counts[kind] += 1
    total = sum(counts.values())

    print(f'design     {name} ({args.design})')
    for kind in ('L', 'SL', 'R', 'SRAM'):
        print(f'cells_{kind:<4} {counts[kind]}')
    print(f'physical   {physical} (taps, fillers and decaps, not counted)')
    for master, count in sorted(others.items()):
        print(f'macro      {master} {count} (not counted)')
    if total == 0:
        print('slvt_share FAIL  no kit cells found')
        return 1
    share = 100.0 * counts['SL'] / total
    verdict = 'PASS' if share <= args.limit else 'FAIL'
    print(f'slvt_share {verdict}  {share:.1f}% of {total} cells (limit {args.limit:g}%)')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
