"""Cells of a DEF or a flat Verilog netlist, and cell sizes from LEF, for the layout checks."""

import re

KIT_CELL = re.compile(r'_ASAP7_75t_(R|L|SL|SRAM)$')
PHYSICAL_PREFIXES = ('TAPCELL', 'FILLER', 'DECAP')


class LayoutError(Exception):
    pass


def strip_comments(text):
    return re.sub(r'#[^\n]*', '', text)


def read_lef(paths):
    """Macro sizes and classes, and site sizes, in um."""
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for kind, name, body in re.findall(r'^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\s*$', text, re.M | re.S):
            size = re.search(r'\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;', body)
            if not size:
                raise LayoutError(f'{path}: {kind} {name} has no SIZE')
            width, height = float(size.group(1)), float(size.group(2))
            if kind == 'SITE':
                sites[name] = (width, height)
                continue
            found = re.search(r'\bCLASS\s+([A-Z]+)(?:\s+([A-Z_]+))?\s*;', body)
            macro_class = ' '.join(part for part in found.groups() if part) if found else ''
            macros[name] = {'width': width, 'height': height, 'class': macro_class}
    if not macros:
        raise LayoutError('no MACRO in ' + ' '.join(paths))
    return macros


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []


def _statements(section):
    for statement in section.split(';'):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    design = Design()

    found = re.search(r'^\s*DESIGN\s+(\S+)\s*;', text, re.M)
    design.name = found.group(1) if found else None
    found = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    if not found:
        raise LayoutError(f'{path}: no UNITS DISTANCE MICRONS')
    design.units = int(found.group(1))
    found = re.search(r'^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);', text, re.M)
    if not found:
        raise LayoutError(f'{path}: no DIEAREA')
    points = [(int(x) / design.units, int(y) / design.units)
              for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', found.group(1))]
    design.die = (min(x for x, _ in points), min(y for _, y in points),
                  max(x for x, _ in points), max(y for _, y in points))

    row_pattern = re.compile(r'^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)'
                             r'(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;', re.M)
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in row_pattern.findall(text):
        design.rows.append({'name': name, 'site': site, 'x': int(x) / design.units, 'y': int(y) / design.units,
                            'count_x': int(count_x), 'count_y': int(count_y),
                            'step_x': int(step_x or 0) / design.units, 'step_y': int(step_y or 0) / design.units})
    if len(design.rows) != len(re.findall(r'^\s*ROW\s', text, re.M)):
        raise LayoutError(f'{path}: a ROW line was not understood')

    found = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS', text, re.M | re.S)
    if not found:
        raise LayoutError(f'{path}: no COMPONENTS section')
    declared = int(found.group(1))
    for statement in _statements(found.group(2)):
        tokens = statement.split()
        if tokens[0] != '-' or len(tokens) < 3:
            raise LayoutError(f'{path}: component not understood: {statement[:80]}')
        component = {'name': tokens[1].replace('\\', ''), 'master': tokens[2], 'status': None,
                     'x': None, 'y': None, 'orient': None, 'source': None}
        index = 3
        while index < len(tokens):
            if tokens[index] != '+':
                raise LayoutError(f'{path}: component not understood: {statement[:80]}')
            key = tokens[index + 1]
            if key in ('PLACED', 'FIXED', 'COVER', 'FIRM'):
                if tokens[index + 2] != '(' or tokens[index + 5] != ')':
                    raise LayoutError(f'{path}: placement not understood: {statement[:80]}')
                component['status'] = key
                component['x'] = int(tokens[index + 3]) / design.units
                component['y'] = int(tokens[index + 4]) / design.units
                component['orient'] = tokens[index + 6]
                index += 7
            elif key == 'UNPLACED':
                component['status'] = key
                index += 2
            elif key == 'SOURCE':
                component['source'] = tokens[index + 2]
                index += 3
            else:
                index += 2
                while index < len(tokens) and tokens[index] != '+':
                    index += 1
        design.components.append(component)
    if len(design.components) != declared:
        raise LayoutError(f'{path}: COMPONENTS declares {declared}, read {len(design.components)}')
    return design


VERILOG_KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0',
                    'supply1', 'tri', 'parameter', 'localparam', 'defparam', 'specify', 'endspecify'}


def read_netlist(path):
    """Instances of a flat structural netlist as (name, master)."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    modules = re.findall(r'^\s*module\s+(\S+?)\s*[(;#]', text, re.M)
    if len(modules) != 1:
        raise LayoutError(f'{path}: {len(modules)} modules; only a flat netlist of one module is counted')
    instances = []
    for statement in text.split(';'):
        found = re.match(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', statement)
        if not found or found.group(1) in VERILOG_KEYWORDS:
            continue
        instances.append({'name': found.group(2).lstrip('\\'), 'master': found.group(1)})
    if not instances:
        raise LayoutError(f'{path}: no instances found')
    return modules[0], instances


def flavour(master):
    found = KIT_CELL.search(master)
    return found.group(1) if found else None


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


def read_cells(path):
    """Instances of a DEF or of a flat netlist, chosen by the file's ending."""
    if path.endswith('.def'):
        design = read_def(path)
        return design.name, design.components
    return read_netlist(path)
