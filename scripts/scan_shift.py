#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist, in the four-state simulator."""

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys

SCAN_FLOP = re.compile(r'^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$')
PASS_CELL = re.compile(r'^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$')
INVERTER = re.compile(r'^INV\w*_ASAP7_75t_(R|L|SL)$')
FLAVOURS = ('R', 'L', 'SL')


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    modules = re.findall(r'^\s*module\s+(\w+)', text, re.M)
    if len(modules) != 1:
        raise NetlistError(f'{path}: {len(modules)} modules; a flat netlist is needed')
    header = re.search(r'^\s*module\s+\w+\s*\((.*?)\);', text, re.M | re.S)
    ports = []
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?([^;]+);', text, re.M):
        for name in names.split(','):
            ports.append({'direction': direction, 'width': int(width) + 1 if width else 1, 'name': name.strip()})
    declared = {port['name'] for port in ports}
    listed = {name.strip() for name in header.group(1).split(',')} if header else set()
    if listed != declared:
        raise NetlistError(f'{path}: port list and declarations differ')

    instances = []
    for statement in text.split(';'):
        found = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if not found or found.group(1) in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        master, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)', body):
            pins[pin] = net_name(net)
        instances.append({'master': master, 'name': net_name(name), 'pins': pins})
    if re.search(r'^\s*assign\s', text, re.M):
        raise NetlistError(f'{path}: assign statements are not traced')
    return modules[0], ports, instances


def output_pin(instance):
    for pin in ('QN', 'Q', 'Y', 'GCLK'):
        if pin in instance['pins']:
            return instance['pins'][pin]
    return None


def trace_chains(ports, instances):
    """Each chain as (flop names, inversions), from scan_in[i] to scan_out[i].

    SDFH drives QN alone, so every flop inverts, and so does every inverter on the path.
    """
    loads = collections.defaultdict(list)
    for instance in instances:
        for pin, net in instance['pins'].items():
            if pin not in ('QN', 'Q', 'Y', 'GCLK'):
                loads[net].append((instance, pin))
    widths = {port['name']: port['width'] for port in ports}
    if widths.get('scan_in') != widths.get('scan_out') or not widths.get('scan_in'):
        raise NetlistError('scan_in and scan_out are missing or of different widths')

    chains = []
    for chain in range(widths['scan_in']):
        end = f'scan_out[{chain}]'
        net = f'scan_in[{chain}]'
        flops = []
        inversions = 0
        seen = set()
        while True:
            # The next scan input or the chain's port, through buffers and inverters
            frontier = [(net, 0)]
            found = []
            visited = set()
            while frontier:
                current, inverted = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    found.append(('port', None, inverted))
                for instance, pin in loads.get(current, []):
                    master = instance['master']
                    if SCAN_FLOP.match(master) and pin == 'SI':
                        found.append(('flop', instance, inverted))
                    elif PASS_CELL.match(master) and pin == 'A':
                        frontier.append((instance['pins'].get('Y'), inverted))
                    elif INVERTER.match(master) and pin == 'A':
                        frontier.append((instance['pins'].get('Y'), inverted + 1))
            if len(found) != 1:
                what = 'nothing' if not found else f'{len(found)} scan inputs'
                raise NetlistError(f'chain {chain}: net {net} after {len(flops)} flops reaches {what}')
            kind, instance, inverted = found[0]
            inversions += inverted
            if kind == 'port':
                break
            if instance['name'] in seen:
                raise NetlistError(f'chain {chain}: loop at {instance["name"]}')
            seen.add(instance['name'])
            flops.append(instance['name'])
            inversions += 1
            net = output_pin(instance)
            if net is None:
                raise NetlistError(f'chain {chain}: {instance["name"]} has no connected output')
        if not flops:
            raise NetlistError(f'chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] without a flop')
        chains.append((flops, inversions))
    return chains


def write_cell_models(model_dir, masters, path):
    """The kit's RVT models once for every flavour that the netlist uses, primitives once.

    The kit has Verilog models of its RVT cells only, and the flavours differ in timing alone,
    so each LVT or SLVT cell gets a renamed copy of its RVT model outside the repository.
    """
    blocks = {}
    primitives = {}
    for name in sorted(os.listdir(model_dir)):
        if not name.endswith('.v'):
            continue
        with open(os.path.join(model_dir, name)) as handle:
            text = handle.read()
        for kind, block_name, body in re.findall(r'^(module|primitive)\s+(\w+)(.*?)^end\1\b', text, re.M | re.S):
            if kind == 'primitive':
                primitives.setdefault(block_name, f'primitive {block_name}{body}endprimitive\n')
            else:
                blocks.setdefault(block_name, body)
    lines = [f'// Cell models renamed from the kit\'s RVT models in {model_dir}; not kept in the repository\n']
    lines += primitives.values()
    missing = []
    for master in sorted(masters):
        found = re.match(r'^(\w+_ASAP7_75t_)(R|L|SL)$', master)
        source = found.group(1) + 'R' if found else None
        if source not in blocks:
            missing.append(master)
            continue
        lines.append(f'module {master}{blocks[source]}endmodule\n')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist', help='flat Verilog netlist with stitched chains')
    parser.add_argument('--sim', required=True, help='four-state simulator command, given a file list with -f')
    parser.add_argument('--cell-models', required=True, help="folder of the kit's RVT Verilog cell models")
    parser.add_argument('--chains', help='chain table of the stitching step, to compare lengths with')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--work', default='build/checks/scan_shift', help='folder for generated files and the log')
    parser.add_argument('--timeout', type=int, default=1800, help='seconds for the simulation')
    args = parser.parse_args()

    try:
        top, ports, instances = read_netlist(args.netlist)
        chains = trace_chains(ports, instances)
    except (OSError, NetlistError) as error:
        print(f'scan_shift FAIL  {error}')
        return 1
    scan_flops = sum(1 for instance in instances if SCAN_FLOP.match(instance['master']))
    on_chains = sum(len(flops) for flops, _ in chains)
    print(f'netlist    {top} ({args.netlist}): {len(instances)} cells, {scan_flops} scan flops, {len(chains)} chains')

    failed = False
    if on_chains != scan_flops:
        print(f'coverage   FAIL  {on_chains} of {scan_flops} scan flops are on a chain')
        failed = True
    expected = {}
    if args.chains:
        with open(args.chains) as handle:
            for line in handle:
                fields = line.split()
                if fields and not line.startswith('#'):
                    expected[int(fields[0])] = int(fields[1])
        if set(expected) != set(range(len(chains))):
            print(f'chain_table FAIL  {args.chains} lists chains {sorted(expected)}')
            failed = True

    # Generated declarations, chain table and cell models
    work = os.path.abspath(os.path.join(args.work, top))
    os.makedirs(work, exist_ok=True)
    lines = [f'// Written by scripts/scan_shift.py from {args.netlist}; not kept in the repository']
    for port in ports:
        lines.append(f'logic [{port["width"] - 1}:0] {port["name"]};')
    lines.append(f'localparam int CHAINS = {len(chains)};')
    lines.append('localparam int CHAIN_LENGTH [CHAINS] = \'{' + ', '.join(str(len(f)) for f, _ in chains) + '};')
    lines.append('localparam bit CHAIN_INVERTS [CHAINS] = \'{' + ', '.join(str(i % 2) for _, i in chains) + '};')
    lines.append('task automatic rest_inputs();')
    for port in ports:
        if port['direction'] == 'input' and port['name'] not in ('clk_core', 'rst_core_n', 'scan_en', 'test_mode',
                                                                  'scan_in'):
            lines.append(f"  {port['name']} = '0;")
    lines.append('endtask')
    lines.append(f'`define SCAN_SHIFT_DUT {top}')
    with open(os.path.join(work, 'scan_shift_ports.svh'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    masters = {instance['master'] for instance in instances if re.search(r'_ASAP7_75t_(R|L|SL)$', instance['master'])}
    missing = write_cell_models(args.cell_models, masters, os.path.join(work, 'cells.v'))
    if missing:
        print(f'models     FAIL  no model for {len(missing)} cells, e.g. {missing[0]}')
        return 1
    with open('designs/tbu_slice.json') as handle:
        macros = json.load(handle)['macros']
    models = [os.path.join('tb/models', f'{macro}.sv') for macro in macros
              if any(instance['master'] == macro for instance in instances)]
    with open(os.path.join(work, 'files.f'), 'w') as handle:
        handle.write('\n'.join([f'-I{work}', os.path.join(work, 'cells.v')] + models
                               + [args.netlist, 'tb/scan_shift_tb.sv']) + '\n')

    # Simulation
    command = shlex.split(args.sim) + ['-f', os.path.join(work, 'files.f'), f'+seed={args.seed}']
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

    # One line per chain
    results = {}
    for found in re.finditer(r'^SCAN chain=(\d+) length=(\d+) checked=(\d+) mismatches=(\d+) first=(-?\d+)\s*$',
                             output, re.M):
        chain, length, checked, mismatches, first = (int(value) for value in found.groups())
        results[chain] = (length, checked, mismatches, first)
    for chain, (flops, inversions) in enumerate(chains):
        label = f'chain {chain}: {len(flops)} flops, {"inverting" if inversions % 2 else "not inverting"}'
        if chain in expected and expected[chain] != len(flops):
            print(f'scan_chain FAIL  {label}; the chain table gives {expected[chain]}')
            failed = True
            continue
        if chain not in results:
            print(f'scan_chain FAIL  {label}; no result in {log_path}')
            failed = True
            continue
        length, checked, mismatches, first = results[chain]
        if length != len(flops) or checked == 0:
            print(f'scan_chain FAIL  {label}; the bench shifted {checked} bits through {length}')
            failed = True
        elif mismatches:
            print(f'scan_chain FAIL  {label}; {mismatches} of {checked} bits wrong or unknown, first at shift {first}')
            failed = True
        else:
            print(f'scan_chain PASS  {label}; {checked} bits arrived at scan_out[{chain}] after {length} shifts')
    if code != 0:
        print(f'simulation FAIL  {"no end" if code is None else f"exit {code}"} ({log_path})')
        failed = True
    print(f'scan_shift {"FAIL" if failed else "PASS"}  {top}, {len(chains)} chains, seed {args.seed}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
