#!/usr/bin/env python3
"""Static IR drop of each level and of both together, per rail, against their shares.

The slice and the top each measure the drop across their own grid, and a flop
in a slice sees the sum. The shares are 1% for the slice and 2% for the top,
and the sum must stay within 3% of the supply on every rail.
"""

import argparse
import json
import re
import sys

DROP = re.compile(r'^\s*([0-9.]+) % \(at most ([0-9.]+)\)')


class ReportError(Exception):
    pass


def level_drops(path):
    """Drop in percent per rail from the ir check of a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f'{path}: {error}')
    check = report.get('checks', {}).get('ir')
    if not isinstance(check, dict) or not check.get('items'):
        raise ReportError(f'{path}: no ir check with items')
    drops = {}
    for item in check['items']:
        name = item.get('name', '')
        if not name.startswith('drop/'):
            continue
        found = DROP.match(item.get('text', ''))
        if not found:
            raise ReportError(f'{path}: unreadable ir item {name}: {item.get("text")!r}')
        drops[name[len('drop/'):]] = float(found.group(1))
    if not drops:
        raise ReportError(f'{path}: the ir check lists no drop')
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--slice', required=True, help='report.json of the slice\'s sign-off run')
    parser.add_argument('--top', required=True, help='report.json of the top\'s sign-off run')
    parser.add_argument('--slice-share', type=float, default=1.0)
    parser.add_argument('--top-share', type=float, default=2.0)
    parser.add_argument('--total', type=float, default=3.0)
    args = parser.parse_args()

    try:
        slice_drops = level_drops(args.slice)
        top_drops = level_drops(args.top)
    except ReportError as error:
        print(f'ir_split FAIL  {error}')
        return 1
    if set(slice_drops) != set(top_drops):
        print(f'ir_split FAIL  rails differ: slice {sorted(slice_drops)}, top {sorted(top_drops)}')
        return 1

    failed = 0
    for rail in sorted(slice_drops):
        slice_drop = slice_drops[rail]
        top_drop = top_drops[rail]
        total = slice_drop + top_drop
        misses = []
        if slice_drop > args.slice_share:
            misses.append(f'slice over {args.slice_share}%')
        if top_drop > args.top_share:
            misses.append(f'top over {args.top_share}%')
        if total > args.total:
            misses.append(f'sum over {args.total}%')
        verdict = 'FAIL' if misses else 'PASS'
        failed += bool(misses)
        print(f'{rail:4s} {verdict}  slice {slice_drop:.3f}% + top {top_drop:.3f}% = {total:.3f}% '
              f'(shares {args.slice_share}% and {args.top_share}%, at most {args.total}% in all)'
              + (f': {", ".join(misses)}' if misses else ''))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
