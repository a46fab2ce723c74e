#!/usr/bin/env python3
"""Fail on negative flow slack that signoff/pending does not list.

usage: check_flow_slack.py LEVEL STAGE REPORT [PENDING]

REPORT is a timing report of the flow with the lines 'wns max X' and
'worst slack min Y' (ps). A negative setup slack needs the pending row
'flow_setup_LEVEL_STAGE', a negative hold slack 'flow_hold_LEVEL_STAGE'.
"""

import re
import sys


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.split('#', 1)[0].strip()
                if line:
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def read_slack(path, pattern):
    with open(path) as handle:
        found = re.findall(pattern, handle.read(), re.MULTILINE)
    if len(found) != 1:
        raise SystemExit(f'{path}: expected one line matching {pattern!r}, found {len(found)}')
    return float(found[0])


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    level, stage, report = sys.argv[1:4]
    pending = pending_keys(sys.argv[4] if len(sys.argv) == 5 else 'signoff/pending')
    setup = read_slack(report, r'^wns max (-?[0-9.]+)\s*$')
    hold = read_slack(report, r'^worst slack min (-?[0-9.]+)\s*$')
    failed = 0
    for kind, slack in (('setup', setup), ('hold', hold)):
        key = f'flow_{kind}_{level}_{stage}'
        if slack >= 0:
            verdict = 'pass'
        elif key in pending:
            verdict = 'pending'
        else:
            verdict = 'FAIL'
            failed += 1
        print(f'{key}: {slack:.2f} ps {verdict}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
