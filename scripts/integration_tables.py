#!/usr/bin/env python3
"""Pin table and hclk arrivals of the routed top, as reStructuredText for the integration notes."""

import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

# Rows of the pin table: the label and the pins it covers, in the order of the notes
GROUPS = [
    ("``ing_*``", ["ing_*"]),
    ("``clk_core``", ["clk_core"]),
    ("``rst_core_n``, ``scan_en``, ``test_mode``", ["rst_core_n", "scan_en", "test_mode"]),
    ("``scan_in[35:0]``, ``scan_out[35:0]``", [f"scan_{way}[{index}]" for way in ("in", "out") for index in range(36)]),
    ("``fs_rdreq_*``", ["fs_rdreq_*"]),
    ("``fs_rd_*``", ["fs_rd_*"]),
    ("``fs_wr_*``", ["fs_wr_*"]),
    ("``ec_lvl_*``", ["ec_lvl_*"]),
    ("``ec_rfr_*``", ["ec_rfr_*"]),
    ("``ec_tsr_*``", ["ec_tsr_*"]),
    ("``ahb_*``", ["ahb_*"]),
    ("``hclk``, ``hresetn``", ["hclk", "hresetn"]),
    ("``scan_in[36]``, ``scan_out[36]``", ["scan_in[36]", "scan_out[36]"]),
]

CORNERS = {"slow": "SS", "fast": "FF"}


class TableError(Exception):
    pass


# Die polygon and pin centres of a DEF, in um
def def_pins(path):
    units = None
    die = None
    pins = {}
    name = None
    section = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[:1] == ["PINS"]:
                section = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif not section:
                continue
            elif words[:1] == ["-"]:
                name = words[1]
                pins[name] = {}
            elif name and words[:2] == ["+", "LAYER"]:
                if "layer" in pins[name]:
                    raise TableError(f"{path}: {name} has more than one shape")
                pins[name]["layer"] = words[2]
                pins[name]["shape"] = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
            elif name and words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                if words[-2] != "N":
                    raise TableError(f"{path}: {name} is placed in orientation {words[-2]}, not N")
                pins[name]["origin"] = [int(value) for value in re.findall(r"-?\d+", " ".join(words[2:]))]
    if not units or not die or not pins:
        raise TableError(f"{path}: no units, die area or pins")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    centres = {}
    for pin, values in pins.items():
        if "shape" not in values or "origin" not in values:
            raise TableError(f"{path}: {pin} has no shape or no placement")
        if len(values["shape"]) != 4 or len(values["origin"]) != 2:
            raise TableError(f"{path}: unreadable shape or placement of {pin}")
        x0, y0, x1, y1 = values["shape"]
        x, y = values["origin"]
        centres[pin] = (values["layer"], (x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units)
    return [(x / units, y / units) for x, y in die], centres


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# Name of each edge of the outline: the box's own sides by compass point, the others by the notch's
# side that they form
def edge_names(polygon):
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    names = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if x0 == x1:
            if x0 == min(xs):
                name = "west"
            elif x0 == max(xs):
                name = "east"
            else:
                side = "west" if not inside(polygon, x0 + 0.01, middle[1]) else "east"
                name = f"notch, {side} (x = {x0:g})"
            names.append((name, "y", ((x0, y0), (x1, y1))))
        else:
            if y0 == min(ys):
                name = "south"
            elif y0 == max(ys):
                name = "north"
            else:
                side = "north" if not inside(polygon, middle[0], y0 - 0.01) else "south"
                name = f"notch, {side} (y = {y0:g})"
            names.append((name, "x", ((x0, y0), (x1, y1))))
    return names


def nearest_edge(edges, x, y):
    def distance(edge):
        (x0, y0), (x1, y1) = edge[2]
        if x0 == x1:
            return abs(x - x0) + max(0, min(y0, y1) - y, y - max(y0, y1))
        return abs(y - y0) + max(0, min(x0, x1) - x, x - max(x0, x1))
    return min(edges, key=distance)


def position(axis, values):
    values = sorted(values)
    if len(values) == 1:
        return f"{axis} = {values[0]:.3f}"
    if len(values) == 2:
        return f"{axis} = {values[0]:.2f}, {values[1]:.2f}"
    return f"{axis} = {values[0]:.2f} to {values[-1]:.2f}"


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def pin_table(def_path, run):
    polygon, centres = def_pins(def_path)
    edges = edge_names(polygon)
    claimed = {}
    rows = []
    for label, patterns in GROUPS:
        members = [pin for pin in centres if any(fnmatch.fnmatchcase(pin, pattern.replace("[", "[[]"))
                                                  for pattern in patterns)]
        absent = [pattern for pattern in patterns if "*" not in pattern and pattern not in centres]
        if not members or absent:
            raise TableError(f"no pin for {label}" + (f": {absent[:3]} missing" if absent else ""))
        for pin in members:
            if pin in claimed:
                raise TableError(f"{pin} is in {claimed[pin]} and in {label}")
            claimed[pin] = label
        sides = {nearest_edge(edges, *centres[pin][1:])[:2] for pin in members}
        if len(sides) != 1:
            raise TableError(f"{label} lies on several edges: {sorted(side for side, _ in sides)}")
        side, axis = sides.pop()
        layers = sorted({centres[pin][0] for pin in members}, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        along = [centres[pin][1] if axis == "x" else centres[pin][2] for pin in members]
        rows.append([label, side, ", ".join(layers), str(len(members)), position(axis, along)])
    unclaimed = sorted(set(centres) - set(claimed))
    if unclaimed:
        raise TableError(f"{len(unclaimed)} pins in no row of the table, first {unclaimed[:3]}")
    lines = [f".. Generated by scripts/integration_tables.py from the routed top of run {run}.", "",
             f"Pin centres in the routed top of run {run}:", ""]
    lines += table(["pins", "edge", "layers", "pins", "position along the edge (um)"], rows)
    return lines


def hclk_table(paths, run):
    figures = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "hclk":
                continue
            if len(fields) != 6 or fields[1] not in CORNERS:
                raise TableError(f"{path}: unreadable line {line!r}")
            try:
                count = int(fields[2])
                low, mean, high = (float(value) for value in fields[3:])
            except ValueError:
                raise TableError(f"{path}: unreadable line {line!r}")
            if count <= 0 or not low <= mean <= high:
                raise TableError(f"{path}: implausible figures {line!r}")
            figures[fields[1]] = (count, low, mean, high)
    missing = sorted(set(CORNERS) - set(figures))
    if missing:
        raise TableError(f"no hclk figures for the corners {missing}")
    rows = [[CORNERS[corner], f"{count}", f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}"]
            for corner, (count, low, mean, high) in ((corner, figures[corner]) for corner in CORNERS)]
    text = (f"``hclk`` arrivals at its registers in run {run}, from the ``hclk`` pin with the constraints' "
            "driver on it, on the top with the slices' views (late arrivals with the 5% derate):")
    lines = [f".. Generated by scripts/integration_tables.py from the routed top of run {run}.", ""]
    lines += textwrap.wrap(text, 78) + [""]
    lines += table(["corner", "registers", "min (ps)", "mean", "max"], rows)
    return lines


# Blocks of a document between '.. begin NAME' and '.. end NAME'
def replace_block(text, name, lines):
    pattern = re.compile(r"(^\.\. begin %s\n).*?(^\.\. end %s\n)" % (name, name), re.M | re.S)
    if len(pattern.findall(text)) != 1:
        raise TableError(f"the document has no single block '{name}'")
    return pattern.sub(lambda found: found.group(1) + "\n" + "\n".join(lines) + "\n\n" + found.group(2), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed top (6_final.def)")
    parser.add_argument("--hclk", nargs="+", required=True, help="output of scripts/hclk_arrivals.tcl, each corner")
    parser.add_argument("--run", required=True, help="run that made the layout")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--update", type=Path, help="document whose pins and hclk blocks are written anew")
    arguments = parser.parse_args()

    pins = pin_table(arguments.def_path, arguments.run)
    hclk = hclk_table(arguments.hclk, arguments.run)
    arguments.output.write_text("\n".join(pins + [""] + hclk) + "\n")
    if arguments.update:
        text = arguments.update.read_text()
        text = replace_block(text, "pins", pins)
        text = replace_block(text, "hclk", hclk)
        arguments.update.write_text(text)
    print(f"integration_tables: {arguments.output}" + (f", {arguments.update} updated" if arguments.update else ""))


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError) as error:
        print(f"integration_tables FAIL  {error}", file=sys.stderr)
        sys.exit(1)
