#!/usr/bin/env python3
"""Fail on negative flow slack that signoff/pending does not list.

usage: check_flow_slack.py LEVEL STAGE SETUP_REPORT [HOLD_REPORT] [--pending FILE]

The reports are timing reports of the flow in ps. Setup slack is read from the
line 'wns max X', or 'worst slack max X' where there is none, hold slack from
'worst slack min Y' in HOLD_REPORT, or in SETUP_REPORT when only one is given.
A negative setup slack needs the pending row 'flow_setup_LEVEL_STAGE', a
negative hold slack 'flow_hold_LEVEL_STAGE'.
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


def read_slack(path, patterns):
    with open(path) as handle:
        text = handle.read()
    for pattern in patterns:
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) > 1:
            raise SystemExit(f'{path}: expected one line matching {pattern!r}, found {len(found)}')
        if found:
            return float(found[0])
    raise SystemExit(f'{path}: no line matching {" or ".join(repr(p) for p in patterns)}')


def main():
    arguments = sys.argv[1:]
    pending_path = 'signoff/pending'
    if '--pending' in arguments:
        index = arguments.index('--pending')
        if index + 1 >= len(arguments):
            raise SystemExit(__doc__)
        pending_path = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) not in (3, 4):
        raise SystemExit(__doc__)
    level, stage, setup_report = arguments[:3]
    hold_report = arguments[3] if len(arguments) == 4 else setup_report
    pending = pending_keys(pending_path)
    setup = read_slack(setup_report, [r'^wns max (-?[0-9.]+)\s*$', r'^worst slack max (-?[0-9.]+)\s*$'])
    hold = read_slack(hold_report, [r'^worst slack min (-?[0-9.]+)\s*$'])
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
