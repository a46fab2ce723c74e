#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist, in the four-state simulator."""

import argparse
import collections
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
            if net.startswith('{'):
                # A bus pin, most significant bit first
                bits = re.findall(r'\\\S+|[^\s,{}]+', net)
                for index, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - index}]'] = net_name(bit)
            else:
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


def trace_chains(ports, instances, blocks=None):
    """Each chain as (flop names, inversions, blocks passed) from scan_in[i] to scan_out[i], or
    as the text of the error that stopped its trace.

    SDFH drives QN alone, so every flop inverts, and so does every inverter on the path. A chain
    that enters a hardened block at its scan_in[b] pin takes the block's own chain b, traced in
    the block's netlist, and goes on from the block's scan_out[b] pin.
    """
    blocks = blocks or {}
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
        try:
            chains.append(trace_chain(chain, loads, blocks))
        except NetlistError as error:
            chains.append(str(error))
    return chains


def trace_chain(chain, loads, blocks):
    end = f'scan_out[{chain}]'
    net = f'scan_in[{chain}]'
    flops = []
    passed = []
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
                found.append(('port', None, inverted, None))
            for instance, pin in loads.get(current, []):
                master = instance['master']
                block_pin = re.match(r'^scan_in\[(\d+)\]$', pin)
                if SCAN_FLOP.match(master) and pin == 'SI':
                    found.append(('flop', instance, inverted, None))
                elif master in blocks and block_pin:
                    found.append(('block', instance, inverted, int(block_pin.group(1))))
                elif PASS_CELL.match(master) and pin == 'A':
                    frontier.append((instance['pins'].get('Y'), inverted))
                elif INVERTER.match(master) and pin == 'A':
                    frontier.append((instance['pins'].get('Y'), inverted + 1))
        if len(found) != 1:
            what = 'nothing' if not found else f'{len(found)} scan inputs'
            raise NetlistError(f'chain {chain}: net {net} after {len(flops)} flops reaches {what}')
        kind, instance, inverted, bit = found[0]
        inversions += inverted
        if kind == 'port':
            break
        if instance['name'] in seen:
            raise NetlistError(f'chain {chain}: loop at {instance["name"]}')
        seen.add(instance['name'])
        if kind == 'block':
            inner = blocks[instance['master']]
            if bit >= len(inner) or isinstance(inner[bit], str):
                raise NetlistError(f'chain {chain}: {instance["name"]} has no traced chain {bit}')
            flops += [f'{instance["name"]}/{name}' for name in inner[bit][0]]
            inversions += inner[bit][1]
            passed.append((instance['name'], bit))
            net = instance['pins'].get(f'scan_out[{bit}]')
        else:
            flops.append(instance['name'])
            inversions += 1
            net = output_pin(instance)
        if net is None:
            raise NetlistError(f'chain {chain}: {instance["name"]} has no connected output')
    if not flops:
        raise NetlistError(f'chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] without a flop')
    return flops, inversions, passed


def read_chain_table(path):
    """Length and inversion of each chain, as the stitching step wrote them."""
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or line.startswith('#'):
                continue
            if len(fields) < 3 or not all(field.isdigit() for field in fields[:3]):
                raise NetlistError(f'{path}: unreadable line: {line.strip()}')
            table[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if not table:
        raise NetlistError(f'{path}: no chains')
    return table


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
    parser.add_argument('--chains', help='chain table of the stitching step, whose lengths and inversions the bench expects')
    parser.add_argument('--block', action='append', default=[],
                        help='flat netlist of a hardened block that the netlist instantiates (repeatable)')
    parser.add_argument('--block-chains', action='append', default=[],
                        help="chain table of each --block, in the same order")
    parser.add_argument('--shift-clocks', nargs='+', default=['clk_core', 'hclk'],
                        help='clock ports, all driven by the one shift clock where present')
    parser.add_argument('--resets', nargs='+', default=['rst_core_n', 'hresetn'],
                        help='active-low reset ports, held inactive where present')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--work', default='build/checks/scan_shift', help='folder for generated files and the log')
    parser.add_argument('--timeout', type=int, default=1800, help='seconds for the simulation')
    args = parser.parse_args()
    if len(args.block) != len(args.block_chains):
        parser.error('every --block needs its --block-chains table')

    try:
        top, ports, instances = read_netlist(args.netlist)
        blocks = {}
        block_files = []
        for path, table_path in zip(args.block, args.block_chains):
            module, block_ports, block_instances = read_netlist(path)
            blocks[module] = trace_chains(block_ports, block_instances)
            block_files.append((module, path, block_instances, read_chain_table(table_path), table_path))
        chains = trace_chains(ports, instances, blocks)
        table = read_chain_table(args.chains) if args.chains else {}
    except (OSError, NetlistError) as error:
        print(f'scan_shift FAIL  {error}')
        return 1
    failed = False

    # Hardened blocks: each chain of the block's netlist against the block's table
    block_flops = {}
    for module, path, block_instances, block_table, table_path in block_files:
        block_chains = blocks[module]
        block_flops[module] = sum(1 for instance in block_instances if SCAN_FLOP.match(instance['master']))
        print(f'block      {module} ({path}): {len(block_instances)} cells, {block_flops[module]} scan flops, '
              f'{len(block_chains)} chains')
        if set(block_table) != set(range(len(block_chains))):
            print(f'chain_table FAIL  {table_path} lists chains {sorted(block_table)} for {module}')
            failed = True
        on_chains = 0
        for chain, traced in enumerate(block_chains):
            if isinstance(traced, str):
                print(f'trace      FAIL  {module} {traced}')
                failed = True
                continue
            on_chains += len(traced[0])
            if block_table.get(chain) != (len(traced[0]), traced[1] % 2):
                print(f'trace      FAIL  {module} chain {chain}: {len(traced[0])} flops, inversion {traced[1] % 2}; '
                      f'the chain table gives {block_table.get(chain)}')
                failed = True
        if on_chains != block_flops[module]:
            print(f'coverage   FAIL  {on_chains} of {block_flops[module]} scan flops of {module} are on a chain')
            failed = True

    scan_flops = sum(1 for instance in instances if SCAN_FLOP.match(instance['master']))
    scan_flops += sum(block_flops[instance['master']] for instance in instances if instance['master'] in blocks)
    print(f'netlist    {top} ({args.netlist}): {len(instances)} cells, {scan_flops} scan flops, {len(chains)} chains')

    # Expected length and inversion of every chain
    # A chain of the table is the stitching step's own. The others run through a block, whose
    # chains the top's scan_in ports take in groups of the block's chain count, in order.
    expected = {}
    if table:
        extra = sorted(set(table) - set(range(len(chains))))
        if extra:
            print(f'chain_table FAIL  {args.chains} lists chains {extra}, which the netlist lacks')
            failed = True
    block_table = block_files[0][3] if len(block_files) == 1 else {}
    block_count = sum(1 for instance in instances if instance['master'] in blocks)
    groups = {}
    for chain, traced in enumerate(chains):
        if chain in table:
            expected[chain] = table[chain]
            through = []
        elif block_table and chain < len(block_table) * block_count:
            expected[chain] = block_table[chain % len(block_table)]
            through = [chain % len(block_table)]
        elif not table and not isinstance(traced, str):
            expected[chain] = (len(traced[0]), traced[1] % 2)
            through = [bit for _, bit in traced[2]]
        else:
            print(f'chain_table FAIL  chain {chain}: no table gives its length')
            failed = True
            continue
        if isinstance(traced, str):
            print(f'trace      FAIL  {traced}')
            failed = True
            continue
        flops, inversions, passed = traced
        if (len(flops), inversions % 2) != expected[chain] or [bit for _, bit in passed] != through:
            print(f'trace      FAIL  chain {chain}: {len(flops)} flops, inversion {inversions % 2}, through '
                  f'{passed or "no block"}; expected {expected[chain]} through block chain {through or "none"}')
            failed = True
        for name, _ in passed:
            groups.setdefault(name, set()).add(chain // len(block_table) if block_table else name)
    if any(len(found) != 1 for found in groups.values()) or len(groups) != len(set().union(*groups.values())):
        print(f'trace      FAIL  chains reach the blocks out of their groups: {groups}')
        failed = True
    traced_flops = [flop for traced in chains if not isinstance(traced, str) for flop in traced[0]]
    if len(traced_flops) != scan_flops or len(set(traced_flops)) != len(traced_flops):
        print(f'coverage   FAIL  {len(set(traced_flops))} of {scan_flops} scan flops are on a traced chain'
              f'{"" if len(set(traced_flops)) == len(traced_flops) else ", some on two"}')
        failed = True
    if len(expected) != len(chains):
        print(f'scan_shift FAIL  {top}: {len(chains) - len(expected)} chains have no expected length, '
              'so the simulation was not run')
        return 1

    # Generated declarations, chain table and cell models
    work = os.path.abspath(os.path.join(args.work, top))
    os.makedirs(work, exist_ok=True)
    inputs = {port['name'] for port in ports if port['direction'] == 'input'}
    clocks = [name for name in args.shift_clocks if name in inputs]
    if not clocks:
        print(f'scan_shift FAIL  none of the shift clocks {args.shift_clocks} is an input of {top}')
        return 1
    lines = [f'// Written by scripts/scan_shift.py from {args.netlist}; not kept in the repository']
    for port in ports:
        lines.append(f'logic [{port["width"] - 1}:0] {port["name"]};')
    for name in clocks:
        lines.append(f'assign {name} = shift_clock;')
    lines.append(f'localparam int CHAINS = {len(chains)};')
    lines.append('localparam int CHAIN_LENGTH [CHAINS] = \'{'
                 + ', '.join(str(expected[chain][0]) for chain in range(len(chains))) + '};')
    lines.append('localparam bit CHAIN_INVERTS [CHAINS] = \'{'
                 + ', '.join(str(expected[chain][1]) for chain in range(len(chains))) + '};')
    lines.append('task automatic rest_inputs();')
    for port in ports:
        if port['direction'] != 'input' or port['name'] in clocks + ['scan_en', 'test_mode', 'scan_in']:
            continue
        lines.append(f"  {port['name']} = '{1 if port['name'] in args.resets else 0};")
    lines.append('endtask')
    lines.append(f'`define SCAN_SHIFT_DUT {top}')
    with open(os.path.join(work, 'scan_shift_ports.svh'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    everything = instances + [instance for _, _, block_instances, _, _ in block_files for instance in block_instances]
    masters = {instance['master'] for instance in everything}
    cells = {master for master in masters if re.search(r'_ASAP7_75t_(R|L|SL)$', master)}
    missing = write_cell_models(args.cell_models, cells, os.path.join(work, 'cells.v'))
    models = sorted(os.path.join('tb/models', f'{master}.sv') for master in masters - cells - set(blocks)
                    if os.path.exists(os.path.join('tb/models', f'{master}.sv')))
    missing += sorted(masters - cells - set(blocks) - {os.path.basename(model)[:-3] for model in models})
    if missing:
        print(f'models     FAIL  no model for {len(missing)} cells, e.g. {missing[0]}')
        return 1
    with open(os.path.join(work, 'files.f'), 'w') as handle:
        handle.write('\n'.join([f'-I{work}', os.path.join(work, 'cells.v')] + models + args.block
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
    for chain in range(len(chains)):
        length, inverts = expected[chain]
        label = f'chain {chain}: {length} flops, {"inverting" if inverts else "not inverting"}'
        if chain not in results:
            print(f'scan_chain FAIL  {label}; no result in {log_path}')
            failed = True
            continue
        shifted, checked, mismatches, first = results[chain]
        if shifted != length or checked == 0:
            print(f'scan_chain FAIL  {label}; the bench shifted {checked} bits through {shifted}')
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
