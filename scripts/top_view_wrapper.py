#!/usr/bin/env python3
"""One-instance wrapper of the top's abstract, for timing its Liberty views in the timer."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
WORD = re.compile(r"^\w+$")


class ViewError(Exception):
    pass


# Signal pins of the abstract's macro, with their directions
def lef_pins(path, cell):
    pins = {}
    inside = False
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", cell]:
            inside = True
        elif inside and words[:2] == ["END", cell]:
            break
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif inside and name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1].lower()
        elif inside and name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif inside and name and words[:2] == ["END", name]:
            name = None
    if not inside:
        raise ViewError(f"{path}: no MACRO {cell}")
    undirected = [pin for pin, values in pins.items() if values["direction"] is None]
    if undirected:
        raise ViewError(f"{path}: pins without a direction: {undirected[:5]}")
    return {pin: values["direction"] for pin, values in pins.items() if values["use"] == "SIGNAL"}


# Pins of the cell in a Liberty view, with their directions
def liberty_pins(path, cell):
    text = path.read_text()
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text, re.M)
    if not start:
        raise ViewError(f"{path}: no cell {cell}")
    pins = {}
    pattern = re.compile(r'^\s*pin\s*\(\s*"?([^"\)]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)\s*;', re.M)
    for found in pattern.finditer(text, start.end()):
        pins[found.group(1)] = found.group(2)
    declared = len(re.findall(r'^\s*pin\s*\(', text[start.end():], re.M))
    if not pins or declared != len(pins):
        raise ViewError(f"{path}: {declared} pins declared, {len(pins)} with a direction")
    return pins


# Ports of the wrapper: one bus for each group of bits, one wire for each single pin
def ports(pins):
    buses = defaultdict(dict)
    singles = {}
    for pin, direction in pins.items():
        bit = BIT.match(pin)
        if bit:
            buses[bit.group(1)][int(bit.group(2))] = direction
        elif WORD.match(pin):
            singles[pin] = direction
        else:
            raise ViewError(f"pin name {pin} is neither a word nor a bus bit")
    declared = []
    for name, bits in buses.items():
        if name in singles:
            raise ViewError(f"{name} is both a bus and a single pin")
        if sorted(bits) != list(range(len(bits))):
            raise ViewError(f"bus {name} has gaps: bits {min(bits)} to {max(bits)}, {len(bits)} of them")
        directions = set(bits.values())
        if len(directions) != 1:
            raise ViewError(f"bus {name} mixes directions {sorted(directions)}")
        declared.append((name, directions.pop(), len(bits)))
    declared += [(name, direction, 0) for name, direction in singles.items()]
    return sorted(declared)


def verilog(module, cell, declared):
    lines = [f"// One instance of {cell}, every port passed through; written by scripts/top_view_wrapper.py",
             f"module {module} ("]
    for index, (name, direction, width) in enumerate(declared):
        bus = f" [{width - 1}:0]" if width else ""
        comma = "," if index < len(declared) - 1 else ""
        lines.append(f"  {direction}{bus} {name}{comma}")
    lines += [");", "", f"  {cell} u_{cell} ("]
    for index, (name, _, _) in enumerate(declared):
        comma = "," if index < len(declared) - 1 else ""
        lines.append(f"    .{name}({name}){comma}")
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--lib", type=Path, nargs="+", required=True)
    parser.add_argument("--cell", default="tbu")
    parser.add_argument("--module", default="tbu_wrapper")
    parser.add_argument("-o", "--output", type=Path, required=True)
    arguments = parser.parse_args()

    # Every view must give the same pins with the same directions.
    abstract = lef_pins(arguments.lef, arguments.cell)
    for lib in arguments.lib:
        timing = liberty_pins(lib, arguments.cell)
        only_lef = sorted(set(abstract) - set(timing))
        only_lib = sorted(set(timing) - set(abstract))
        if only_lef or only_lib:
            raise ViewError(f"{arguments.lef} and {lib} differ: only in the LEF {only_lef[:5]} "
                            f"({len(only_lef)}), only in the Liberty {only_lib[:5]} ({len(only_lib)})")
        turned = sorted(pin for pin in abstract if abstract[pin] != timing[pin])
        if turned:
            raise ViewError(f"{arguments.lef} and {lib} give other directions to {turned[:5]} ({len(turned)})")

    declared = ports(abstract)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(verilog(arguments.module, arguments.cell, declared))
    print(f"top_view_wrapper: {len(abstract)} pins in {len(declared)} ports, {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (ViewError, OSError) as error:
        print(f"top_view_wrapper FAIL  {error}", file=sys.stderr)
        sys.exit(1)
