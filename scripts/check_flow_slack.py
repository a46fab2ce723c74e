#!/usr/bin/env python3
"""Fail on negative flow slack that signoff/pending does not list.

usage: check_flow_slack.py LEVEL STAGE SETUP_REPORT [HOLD_REPORT] [--pending FILE]

The reports are timing reports of the flow in ps. Setup slack is read from the
line 'wns max X', or 'worst slack max X' where there is none, hold slack from
'worst slack min Y' in HOLD_REPORT, or in SETUP_REPORT when only one is given.
A negative setup slack needs the pending row 'flow_setup_LEVEL_STAGE', a
negative hold slack 'flow_hold_LEVEL_STAGE'. The row's text begins with its
bound and its endpoints, 'worst -18.37 ps at ends lvl_data[*]', more patterns
joined by 'and', where * stands for any text. The slack passes as pending only
when it is no worse than the bound and every endpoint below zero matches a
pattern, which the report's list of such endpoints (lines 'negative_endpoints
max|min COUNT', then 'negative_endpoint max|min SLACK NAME') shows.
"""

import re
import sys

ROW_FORM = re.compile(r'^worst (-?[0-9]+(?:\.[0-9]+)?) ps at ends (\S+?(?: and \S+?)*),?(?=\s|$)')
SHOWN = 20


class CheckError(Exception):
    pass


def pending_rows(path):
    rows = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}')
    for line in lines:
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        key, _, text = line.partition(' ')
        if key in rows:
            raise CheckError(f'{path}: row {key} stands twice')
        rows[key] = text.strip()
    return rows


def row_limits(key, text):
    found = ROW_FORM.match(text)
    if not found:
        raise CheckError(f"pending row {key} does not begin 'worst X ps at ends PATTERN'")
    patterns = found.group(2).split(' and ')
    return float(found.group(1)), patterns


def matches(pattern, name):
    return re.fullmatch('.*'.join(re.escape(part) for part in pattern.split('*')), name) is not None


def cents(value):
    return round(value * 100)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}')


def read_slack(path, text, patterns):
    for pattern in patterns:
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) > 1:
            raise CheckError(f'{path}: expected one line matching {pattern!r}, found {len(found)}')
        if found:
            return float(found[0])
    raise CheckError(f'{path}: no line matching {" or ".join(repr(p) for p in patterns)}')


def read_endpoints(path, text, delay):
    """Endpoints below zero as (name, slack), or None where the report has no such list."""
    counts = re.findall(rf'^negative_endpoints {delay} ([0-9]+)\s*$', text, re.MULTILINE)
    lines = [line for line in text.splitlines() if line.startswith(f'negative_endpoint {delay} ')]
    if not counts and not lines:
        return None
    if len(counts) != 1:
        raise CheckError(f"{path}: expected one line 'negative_endpoints {delay} COUNT', found {len(counts)}")
    ends = []
    for line in lines:
        found = re.fullmatch(rf'negative_endpoint {delay} (-[0-9]+\.[0-9]+) (\S+)\s*', line)
        if not found:
            raise CheckError(f'{path}: endpoint line not understood: {line[:80]!r}')
        ends.append((found.group(2), float(found.group(1))))
    if len(ends) != int(counts[0]):
        raise CheckError(f'{path}: {counts[0]} negative {delay} endpoints announced, {len(ends)} listed')
    return ends


def negative(slack, ends):
    # A slack of -0.00 is below zero where the list names an endpoint.
    return slack < 0 or bool(ends)


def check_endpoints(path, text, delay, slack, ends):
    """The list must agree with the report's worst and total negative slack."""
    if not negative(slack, ends):
        return
    worst = min(value for _, value in ends) if ends else None
    if worst is None or abs(cents(worst) - cents(slack)) > 1:
        raise CheckError(f'{path}: worst {delay} slack {slack:.2f} ps, the endpoint list gives '
                         f'{"none" if worst is None else f"{worst:.2f} ps"}')
    total = re.findall(rf'^tns {delay} (-?[0-9.]+)\s*$', text, re.MULTILINE)
    if len(total) != 1:
        raise CheckError(f"{path}: expected one line 'tns {delay} X' beside the endpoint list, found {len(total)}")
    listed = sum(value for _, value in ends)
    if abs(listed - float(total[0])) > 0.005 * (len(ends) + 1):
        raise CheckError(f'{path}: the endpoint list sums to {listed:.2f} ps, tns {delay} is {total[0]} ps')


def judge(key, slack, ends, rows, source):
    """Verdict and the lines that explain it."""
    if not negative(slack, ends):
        return 'pass', []
    if key not in rows:
        return 'FAIL', [] if ends is None else [f'  {len(ends)} negative endpoints, no pending row']
    bound, patterns = row_limits(key, rows[key])
    if ends is None:
        return 'FAIL', [f'  {source} lists no negative endpoints to hold to the row']
    failed = False
    lines = []
    if cents(slack) < cents(bound):
        lines.append(f"  worst {slack:.2f} ps is below the row's {bound:.2f} ps")
        failed = True
    for pattern in patterns:
        named = [(name, value) for name, value in ends if matches(pattern, name)]
        shown = f', worst {min(value for _, value in named):.2f} ps' if named else ''
        lines.append(f'  ends {pattern}: {len(named)}{shown}')
    others = [(name, value) for name, value in ends if not any(matches(pattern, name) for pattern in patterns)]
    if others:
        lines.append(f'  ends that the row does not name: {len(others)}')
        lines += [f'    {name} {value:.2f} ps' for name, value in others[:SHOWN]]
        if len(others) > SHOWN:
            lines.append(f'    and {len(others) - SHOWN} more')
        failed = True
    return ('FAIL' if failed else 'pending'), lines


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
    failed = 0
    try:
        rows = pending_rows(pending_path)
        checks = []
        for kind, delay, path, patterns in (
                ('setup', 'max', setup_report, [r'^wns max (-?[0-9.]+)\s*$', r'^worst slack max (-?[0-9.]+)\s*$']),
                ('hold', 'min', hold_report, [r'^worst slack min (-?[0-9.]+)\s*$'])):
            text = read_text(path)
            slack = read_slack(path, text, patterns)
            ends = read_endpoints(path, text, delay)
            if ends is not None:
                check_endpoints(path, text, delay, slack, ends)
            checks.append((f'flow_{kind}_{level}_{stage}', slack, ends, path))
        results = [(key, slack, *judge(key, slack, ends, rows, path)) for key, slack, ends, path in checks]
    except CheckError as error:
        print(f'flow_slack_{level}_{stage}: FAIL  {error}')
        return 1
    for key, slack, verdict, lines in results:
        print(f'{key}: {slack:.2f} ps {verdict}')
        for line in lines:
            print(line)
        if verdict == 'FAIL':
            failed += 1
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
