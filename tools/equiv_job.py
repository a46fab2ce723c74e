#!/usr/bin/env python3
"""Candidate netlist and job file for the equivalence checker."""

import argparse
import fnmatch
import gzip
import os
import re
import sys


def fail(message):
    sys.exit(f"equiv_job: {message}")


def remove_output_port(text, port):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"the netlist has no port {port}")
    names.remove(port)
    ports = ",\n    ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    # The port's drivers stay, on a plain wire.
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)};",
                          lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                          text, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def tie_open_pins(text, cell_pattern, pin):
    tied = 0

    def tie(match):
        nonlocal tied
        if not fnmatch.fnmatchcase(match.group(1), cell_pattern):
            return match.group(0)
        if re.search(rf"\.{re.escape(pin)}\s*\(", match.group(0)):
            return match.group(0)
        tied += 1
        return match.group(0)[:-2] + f",\n    .{pin}(1'b0));"

    # One instance per statement, as the layout tool writes them
    text = re.sub(r"^ ([A-Za-z]\w*) (?:\\\S+ |\w+ ) ?\(.*?\);", tie, text, flags=re.M | re.S)
    return text, tied


def swap_cell(text, instance, cell):
    # An instance name that is no plain identifier is escaped in the netlist.
    if not re.fullmatch(r"[A-Za-z_]\w*", instance) and not instance.startswith("\\"):
        instance = "\\" + instance
    text, count = re.subn(rf"^ [A-Za-z]\w* ({re.escape(instance)}\s+\()",
                          lambda match: f" {cell} {match.group(1)}", text, flags=re.M)
    if count != 1:
        fail(f"{count} instances named {instance}")
    return text


def netlist(args):
    with open(args.input) as source:
        text = source.read()

    for port in args.remove_port:
        text = remove_output_port(text, port)
        print(f"equiv_job: port {port} taken off the candidate")

    for rule in args.tie_open:
        cell_pattern, _, pin = rule.partition(":")
        if not pin:
            fail(f"--tie-open wants CELL:PIN, not {rule}")
        text, tied = tie_open_pins(text, cell_pattern, pin)
        print(f"equiv_job: {tied} open {pin} pins of {cell_pattern} tied low")

    for rule in args.swap_cell:
        instance, _, cell = rule.rpartition("=")
        if not instance:
            fail(f"--swap-cell wants INSTANCE=CELL, not {rule}")
        text = swap_cell(text, instance, cell)
        print(f"equiv_job: {instance} made a {cell}")

    with open(args.output, "w") as target:
        target.write(text)


def box_pins(path):
    boxes = {}
    module = None
    with open(path) as lines:
        for line in lines:
            header = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if header:
                module = boxes.setdefault(header.group(1), {})
                continue
            ports = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if module is None or not ports:
                continue
            direction, left, right, names = ports.groups()
            for name in (name.strip() for name in names.split(",")):
                if left is None:
                    module[name] = direction
                    continue
                low, high = sorted((int(left), int(right)))
                for bit in range(low, high + 1):
                    module[f"{name}[{bit}]"] = direction
    return boxes


def liberty_pins(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)

    cells = {}
    stack = []
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;{}"]*)"?\s*;')
    for match in token.finditer(text):
        group, names, attribute, value = match.groups()
        if group:
            stack.append({"kind": group, "names": [name.strip().strip('"') for name in names.split(",")],
                          "direction": None})
        elif attribute:
            if stack and attribute == "direction":
                stack[-1]["direction"] = value.strip()
        elif stack:
            closed = stack.pop()
            cell = next((entry for entry in stack if entry["kind"] == "cell"), None)
            if closed["kind"] == "cell":
                cells.setdefault(closed["names"][0], {})
            elif closed["kind"] == "pin" and cell:
                direction = closed["direction"] or next(
                    (entry["direction"] for entry in reversed(stack) if entry["kind"] == "bus"), None)
                for name in closed["names"]:
                    cells.setdefault(cell["names"][0], {})[name] = direction
    if stack:
        fail(f"{path} ends inside a group")
    return cells


def views(args):
    cells = {}
    for path in args.lib:
        cells.update(liberty_pins(path))

    for box, pins in box_pins(args.boxes).items():
        if box not in cells:
            fail(f"no Liberty view of the box {box}")
        view = cells[box]
        missing = sorted(set(pins) - set(view))
        extra = sorted(set(view) - set(pins))
        turned = sorted(pin for pin in set(pins) & set(view) if pins[pin] != view[pin])
        for kind, found in (("missing from", missing), ("extra in", extra), ("of another direction in", turned)):
            if found:
                fail(f"pins of {box} {kind} its view ({len(found)}): {', '.join(found[:4])}")
        print(f"equiv_job: the view of {box} has the {len(pins)} pins of the RTL")


def quoted(value):
    return "'" + value.replace("'", "''") + "'"


def listed(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def needed_keys(hints):
    keys = {}
    with open(os.path.join(hints, "hints.lec")) as lines:
        for line in lines:
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
            if match:
                keys[match.group(1)] = match.group(2)
    return keys


def job(args):
    work = os.path.realpath(args.work)

    # The checker refuses inputs in its own folder and paths through a link.
    for path in args.golden + args.candidate:
        real = os.path.realpath(path)
        if not os.path.isfile(real):
            fail(f"no file {path}")
        if os.path.dirname(os.path.dirname(real)) != work:
            fail(f"{path} must lie one folder below {work}")

    hints = None
    if args.hints:
        hints = os.path.realpath(args.hints)
        if not os.path.isfile(os.path.join(hints, "hints.lec")):
            fail(f"no hints.lec in {args.hints}")

    settings = {}
    for setting in args.set:
        key, _, value = setting.partition("=")
        settings[key] = value
    if hints:
        for key, value in needed_keys(hints).items():
            if settings.get(key) != value:
                fail(f"the hints need {key}: {value}, and the job has {settings.get(key)}")

    libraries = []
    for library in args.lib:
        real = os.path.realpath(library)
        if not os.path.isfile(real):
            fail(f"no library {library}")
        libraries.append(real)

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (constant.split("=") for constant in args.constant))

    def relative(paths):
        return listed(os.path.relpath(os.path.realpath(path), work) for path in paths)

    lines = [
        "input_paths:",
        f"  - {relative(args.golden)}",
        f"  - {relative(args.candidate)}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(libraries)}",
        f"clock: {listed(args.clock)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [f"{key}: {value}" for key, value in settings.items()]
    if hints:
        lines.append(f"hints: {listed([hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"budget_rss_gb: {args.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("netlist", help="copy of the netlist as the checker compares it")
    prepare.add_argument("input")
    prepare.add_argument("output")
    prepare.add_argument("--remove-port", action="append", default=[])
    prepare.add_argument("--tie-open", action="append", default=[], metavar="CELL:PIN")
    prepare.add_argument("--swap-cell", action="append", default=[], metavar="INSTANCE=CELL")
    prepare.set_defaults(run=netlist)

    compare = commands.add_parser("views", help="pins of the black boxes against their Liberty views")
    compare.add_argument("boxes")
    compare.add_argument("lib", nargs="+")
    compare.set_defaults(run=views)

    write = commands.add_parser("job", help="job file in the working folder")
    write.add_argument("--work", required=True)
    write.add_argument("--top", required=True)
    write.add_argument("--golden", nargs="+", required=True)
    write.add_argument("--candidate", nargs="+", required=True)
    write.add_argument("--lib", nargs="+", default=[])
    write.add_argument("--clock", nargs="+", required=True)
    write.add_argument("--constant", nargs="*", default=[], metavar="NAME=VALUE")
    write.add_argument("--set", nargs="*", default=[], metavar="KEY=VALUE")
    write.add_argument("--hints")
    write.add_argument("--threads", type=int, default=4)
    write.add_argument("--budget", type=int, required=True)
    write.add_argument("--memory", type=int, required=True)
    write.set_defaults(run=job)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
