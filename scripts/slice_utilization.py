#!/usr/bin/env python3
"""Standard-cell utilization of a slice: cell area over the core less macros and their halos."""

import argparse
import re
import sys

from layout_cells import LayoutError, read_def, read_lef


def config_value(text, name):
    found = re.search(rf'^export\s+{name}\s*\??=\s*(.+)$', text, re.M)
    if not found:
        raise LayoutError(f'the flow settings give no {name}')
    return [float(value) for value in found.group(1).split()]


def union_area(boxes):
    """Area of a union of rectangles, by columns between their x edges."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('design', help='DEF of the floorplan or a later stage')
    parser.add_argument('lefs', nargs='+', help='LEF files with every master of the DEF')
    parser.add_argument('--config', required=True, help='flow settings with CORE_AREA and MACRO_PLACE_HALO')
    parser.add_argument('--target', type=float, default=62.0, help='planned utilization in percent')
    parser.add_argument('--tolerance', type=float, default=2.0, help='allowed distance from the target in points')
    args = parser.parse_args()

    try:
        design = read_def(args.design)
        macros = read_lef(args.lefs)
        with open(args.config) as handle:
            settings = handle.read()
        core = config_value(settings, 'CORE_AREA')
        halo_x, halo_y = config_value(settings, 'MACRO_PLACE_HALO')
    except (OSError, LayoutError, ValueError) as error:
        print(f'utilization FAIL  {error}')
        return 1
    core_x0, core_y0, core_x1, core_y1 = core

    # Macros grown by their halos and clipped to the core
    blocked = []
    cell_area = 0.0
    cells = 0
    missing = set()
    for component in design.components:
        view = macros.get(component['master'])
        if view is None:
            missing.add(component['master'])
            continue
        if view['class'].startswith('BLOCK'):
            if component['status'] not in ('PLACED', 'FIXED'):
                print(f'utilization FAIL  macro {component["name"]} is not placed')
                return 1
            width, height = view['width'], view['height']
            if component['orient'] in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            box = (max(core_x0, component['x'] - halo_x), max(core_y0, component['y'] - halo_y),
                   min(core_x1, component['x'] + width + halo_x), min(core_y1, component['y'] + height + halo_y))
            if box[0] < box[2] and box[1] < box[3]:
                blocked.append(box)
        elif view['class'] != 'CORE SPACER':
            cell_area += view['width'] * view['height']
            cells += 1
    if missing:
        print(f'utilization FAIL  no LEF size for {len(missing)} masters, e.g. {sorted(missing)[0]}')
        return 1

    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    blocked_area = union_area(blocked)
    free_area = core_area - blocked_area
    rows_outside = [row['name'] for row in design.rows
                    if row['x'] < core_x0 - 1e-6 or row['y'] < core_y0 - 1e-6
                    or row['x'] + row['count_x'] * row['step_x'] > core_x1 + 1e-6 or row['y'] > core_y1 + 1e-6]
    print(f'design      {design.name} ({args.design})')
    print(f'core_area   {core_area:.1f} um2 ({core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um)')
    print(f'macro_area  {blocked_area:.1f} um2 ({len(blocked)} macros with {halo_x:g} x {halo_y:g} um halos)')
    print(f'free_area   {free_area:.1f} um2')
    print(f'cell_area   {cell_area:.1f} um2 ({cells} cells, taps included, fillers left out)')
    if rows_outside:
        print(f'utilization FAIL  {len(rows_outside)} rows lie outside the core of the flow settings, e.g. {rows_outside[0]}')
        return 1
    if free_area <= 0:
        print('utilization FAIL  no free core area')
        return 1
    utilization = 100.0 * cell_area / free_area
    verdict = 'PASS' if abs(utilization - args.target) <= args.tolerance else 'FAIL'
    print(f'utilization {verdict}  {utilization:.1f}% (target {args.target:g}% within {args.tolerance:g} points)')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
