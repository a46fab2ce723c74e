#!/usr/bin/env python3
"""Four-state reset check: no control output of a level is unknown after reset."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

# Every output must be a control or a data output, and every port line must parse, or the check fails.
PORT_LINE = re.compile(r'^(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*,?$')
CONTROL = re.compile(r'(_valid|_ready|_last|^ahb_hreadyout|^ahb_hresp|^err_frame)$')
DATA = re.compile(r'(_data|_tile|_addr|_tag|^ahb_hrdata|^scan_out)$')
FABRIC = re.compile(r'^ahb_')

# Bits of wider outputs that are control signals
CONTROL_BITS = {'run_out': [(23, 'token valid')]}


def module_header(path, top):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf'^module\s+{top}\b(.*?)\);', text, re.M | re.S)
    if not found:
        return None
    header = found.group(1)
    if header.lstrip().startswith('#'):
        depth = 0
        for index, char in enumerate(header):
            depth += (char == '(') - (char == ')')
            if char == ')' and depth == 0:
                header = header[index + 1:]
                break
    return header.strip().lstrip('(')


def parse_ports(header):
    ports = []
    unparsed = []
    for line in header.splitlines():
        line = re.sub(r'//.*', '', line)
        line = re.sub(r'/\*.*?\*/', '', line).strip()
        if not line:
            continue
        found = PORT_LINE.match(line)
        if not found:
            unparsed.append(line)
            continue
        direction, msb, lsb, name = found.groups()
        width = int(msb) - int(lsb) + 1 if msb is not None else 1
        if msb is not None and int(lsb) != 0:
            unparsed.append(line)
            continue
        ports.append({'direction': direction, 'width': width, 'name': name})
    return ports, unparsed


def classify(ports):
    controls = []
    data = []
    unknown = []
    for port in ports:
        if port['direction'] != 'output':
            continue
        name = port['name']
        if name in CONTROL_BITS:
            for bit, meaning in CONTROL_BITS[name]:
                controls.append({'label': f'{name}[{bit}]', 'expression': f'{name}[{bit}]',
                                 'fabric': bool(FABRIC.match(name)), 'meaning': meaning})
            data.append(port)
        elif CONTROL.search(name):
            label = f'{name}[{port["width"] - 1}:0]' if port['width'] > 1 else name
            controls.append({'label': label, 'expression': name, 'fabric': bool(FABRIC.match(name)),
                             'meaning': ''})
        elif DATA.search(name):
            data.append(port)
        else:
            unknown.append(port)
    return controls, data, unknown


def write_header(path, level, source, ports, controls):
    lines = [f'// Written by scripts/reset_x.py from {source} for the reset check; not kept in the repository',
             f'`define RESET_X_{"TOP" if level == "tbu" else "SLICE"}', '']
    for port in ports:
        lines.append(f'logic [{port["width"] - 1}:0] {port["name"]};')
    count = len(controls)
    fabric = ''.join('1' if control['fabric'] else '0' for control in reversed(controls))
    lines += ['', f'localparam int CONTROL_COUNT = {count};',
              f"localparam logic [CONTROL_COUNT-1:0] CONTROL_FABRIC = {count}'b{fabric};", '',
              'function automatic logic [CONTROL_COUNT-1:0] control_unknown();']
    for index, control in enumerate(controls):
        lines.append(f'  control_unknown[{index}] = $isunknown({control["expression"]});')
    lines += ['endfunction', '', 'function automatic string control_name(int index);', '  case (index)']
    for index, control in enumerate(controls):
        lines.append(f'    {index}: return "{control["label"]}";')
    lines += ['    default: return "?";', '  endcase', 'endfunction', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('level', choices=['tbu_slice', 'tbu'])
    parser.add_argument('--sim', required=True, help='four-state simulator command, given a file list with -f')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--cycles', type=int, default=0, help='core cycles after reset (0: the bench default)')
    parser.add_argument('--replace', action='append', default=[], metavar='OLD=NEW',
                        help='simulate NEW in place of the design file OLD')
    parser.add_argument('--work', default='build/checks/reset_x', help='folder for the file list and log')
    parser.add_argument('--timeout', type=int, default=900, help='seconds for the simulation')
    args = parser.parse_args()

    with open(f'designs/{args.level}.json') as handle:
        description = json.load(handle)
    top = description['top']
    files = list(description['files'])
    for item in args.replace:
        old, new = item.split('=', 1)
        if old not in files:
            print(f'reset_x FAIL  {old} is not a file of {args.level}')
            return 1
        files[files.index(old)] = new

    # Ports of the top module
    headers = [(path, module_header(path, top)) for path in files]
    headers = [(path, header) for path, header in headers if header is not None]
    if len(headers) != 1:
        print(f'reset_x FAIL  module {top} found in {len(headers)} files')
        return 1
    source, header = headers[0]
    ports, unparsed = parse_ports(header)
    controls, data, unknown = classify(ports)
    failed = False
    for line in unparsed:
        print(f'unparsed   FAIL  {line}')
        failed = True
    for port in unknown:
        print(f'unclassed  FAIL  {port["name"]} (neither a control nor a data output)')
        failed = True
    if not controls:
        print('controls   FAIL  no control outputs found')
        failed = True
    if failed:
        return 1
    inputs = [port['name'] for port in ports if port['direction'] == 'input']
    print(f'ports      {len(ports)} in {source}: {len(inputs)} inputs, {len(controls)} control outputs, '
          f'{len(data)} data outputs')
    for port in data:
        print(f'data       {port["name"]} ({port["width"]} bits, not checked)')

    # File list and generated declarations
    # The bench takes its port declarations and per-output checks from this header, so it follows the RTL.
    work = os.path.join(args.work, args.level)
    os.makedirs(work, exist_ok=True)
    write_header(os.path.join(work, 'reset_x_ports.svh'), args.level, source, ports, controls)
    models = sorted(os.path.join('tb/models', name) for name in os.listdir('tb/models') if name.endswith('.sv'))
    with open(os.path.join(work, 'files.f'), 'w') as handle:
        handle.write('\n'.join([f'-I{work}'] + models + files + ['tb/reset_x_tb.sv']) + '\n')

    # Simulation
    command = shlex.split(args.sim) + ['-f', os.path.join(work, 'files.f'), f'+seed={args.seed}']
    if args.cycles:
        command.append(f'+cycles={args.cycles}')
    log_path = os.path.join(work, 'sim.log')
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or '')
        code = None
    with open(log_path, 'w') as handle:
        handle.write(' '.join(command) + '\n' + output)

    # Results, one line per control output
    results = {}
    for found in re.finditer(r'^RESETX (\S+) checked=(\d+) unknown=(\d+) first=(-?\d+)\s*$', output, re.M):
        name, checked, unknown_count, first = found.groups()
        results[name] = (int(checked), int(unknown_count), int(first))
    summary = re.search(r'^RESETX_END resets=(\d+) core_cycles=(\d+) beats=(\d+) levels=(\d+) stalled=(\d+)\s*$',
                        output, re.M)
    for control in controls:
        fabric = 'hclk' if control['fabric'] else 'clk_core'
        label = control['label'] + (f' ({control["meaning"]})' if control['meaning'] else '')
        if control['label'] not in results:
            print(f'control    FAIL  {label}: no result in {log_path}')
            failed = True
            continue
        checked, unknown_count, first = results[control['label']]
        if checked == 0:
            print(f'control    FAIL  {label}: never checked')
            failed = True
        elif unknown_count:
            print(f'control    FAIL  {label}: unknown in {unknown_count} of {checked} {fabric} cycles, '
                  f'first at cycle {first} after release')
            failed = True
        else:
            print(f'control    PASS  {label}: known in all {checked} {fabric} cycles')
    extra = sorted(set(results) - {control['label'] for control in controls})
    for name in extra:
        print(f'control    FAIL  {name}: printed by the bench but not an output of {top}')
        failed = True
    if code is None:
        print(f'simulation FAIL  no end within {args.timeout} s ({log_path})')
        return 1
    if code != 0:
        print(f'simulation FAIL  exit {code} ({log_path})')
        return 1
    if not summary:
        print(f'simulation FAIL  no RESETX_END line ({log_path})')
        return 1
    resets, cycles, beats, levels, stalled = (int(value) for value in summary.groups())
    print(f'traffic    {resets} resets, {cycles} core cycles checked, {beats} ingress beats taken, '
          f'{levels} level beats sent')
    if stalled:
        print('traffic    FAIL  an AHB access got no response')
        failed = True
    if beats == 0 or levels == 0:
        print('traffic    FAIL  no beat went in or no level beat came out')
        failed = True
    print(f'reset_x    {"FAIL" if failed else "PASS"}  {args.level}, seed {args.seed}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
