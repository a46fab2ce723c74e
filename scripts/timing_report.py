#!/usr/bin/env python3
"""Short timing report of the hand-off, and the port budget tables, from the report's sessions."""

import argparse
import re
import subprocess
import sys
import textwrap
from collections import Counter, OrderedDict
from pathlib import Path

from handoff_manifest import ManifestError, build_commit

LEVELS = ("tbu_slice", "tbu", "flat")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CHECKS = {"max": "setup", "min": "hold"}
SLICE_ORIENTATIONS = ("R0", "MY", "R180", "MX")


class ReportError(Exception):
    pass


def fail(text):
    raise ReportError(text)


# Sessions
def read_session(path):
    if not path.is_file():
        fail(f"no session output {path}")
    paths = {}
    values = {"taps": {}, "pins": {}, "ring": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session":
            continue
        if kind == "path" and len(fields) == 6:
            name, delay, slack, start, end = fields[1:]
            paths[(name, delay)] = (float(slack), start, end)
        elif kind in ("own_mean", "own_pin") and len(fields) == 2:
            values[kind] = float(fields[1])
        elif kind == "own_slew" and len(fields) == 2:
            values["own_slew"] = float(fields[1])
        elif kind == "slice_tap" and len(fields) == 3:
            values["taps"][int(fields[1])] = float(fields[2])
        elif kind == "slice_tap_slew" and len(fields) == 3:
            values.setdefault("tap_slews", {})[int(fields[1])] = float(fields[2])
        elif kind == "slice_tree" and len(fields) == 3:
            values["tree"] = ([float(x) for x in fields[1].split(",")], [float(x) for x in fields[2].split(",")])
        elif kind == "slice_pin" and len(fields) == 6 and fields[3] in ("input", "output"):
            index, port, direction, setup, hold = int(fields[1]), fields[2], fields[3], fields[4], fields[5]
            values["pins"][(index, port)] = (direction, None if setup == "-" else float(setup),
                                             None if hold == "-" else float(hold))
        elif kind == "ring_wire" and len(fields) == 4:
            values["ring"][(int(fields[1]), int(fields[2]))] = None if fields[3] == "-" else float(fields[3])
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if ("worst", "max") not in paths or ("worst", "min") not in paths:
        fail(f"{path}: no worst paths")
    return paths, values


def path_of(sessions, level, mode, corner, name, delay):
    paths = sessions[(level, mode, corner)][0]
    if (name, delay) not in paths:
        fail(f"no {name} {delay} path in the {level} {mode} {corner} session")
    return paths[(name, delay)]


def signed(value):
    return f"{value:+8.2f}"


# Clock tree
def read_clock_tree(log, rc_file):
    if not log.is_file() or not rc_file.is_file():
        fail(f"no clock tree output {log}")
    rc = int(rc_file.read_text().strip())
    text = log.read_text()
    found = {"levels": []}
    verdicts = []
    for line in text.splitlines():
        match = re.match(r"^(tap_spread|insertion_max|skew)\s+(PASS|FAIL)?\s*([-0-9.]+) ps(.*)$", line)
        if match:
            name, verdict, value, rest = match.groups()
            found[name] = (float(value), verdict or "", rest.strip(" ,"))
            if verdict:
                verdicts.append(verdict)
            continue
        match = re.match(r"^balance\s+(PASS|FAIL)\s+spine mean ([-0-9.]+) ps, slices' mean ([-0-9.]+) ps, "
                         r"spine less slices ([-+0-9.]+) ps", line)
        if match:
            verdict, spine, slices, gap = match.groups()
            found["balance"] = (float(gap), verdict, float(spine), float(slices))
            verdicts.append(verdict)
            continue
        match = re.match(r"^tap_late\s+([-0-9.]+) ps", line)
        if match:
            found["tap_late"] = float(match.group(1))
            continue
        match = re.match(r"^level\s+(\S+)\s+(\d+) flops\s+min\s+([-0-9.]+)\s+mean\s+([-0-9.]+)\s+max\s+([-0-9.]+)",
                         line)
        if match:
            level, count, low, mean, high = match.groups()
            found["levels"].append((level, int(count), float(low), float(mean), float(high)))
    for name in ("tap_spread", "insertion_max", "skew", "balance"):
        if name not in found:
            fail(f"{log}: no {name} line")
    if len(found["levels"]) != 5:
        fail(f"{log}: {len(found['levels'])} level lines, 5 expected (spine and four slices)")
    if rc not in (0, 1) or (rc == 1) != ("FAIL" in verdicts):
        fail(f"{log}: exit status {rc} with verdicts {verdicts}")
    return found


def insertion(levels):
    count = sum(level[1] for level in levels)
    mean = sum(level[1] * level[3] for level in levels) / count
    return count, min(level[2] for level in levels), mean, max(level[4] for level in levels)


# Constraints as read
BUDGET_COMMANDS = ("create_clock", "set_input_delay", "set_output_delay", "set_driving_cell", "set_load")


def read_written_sdc(path):
    if not path.is_file():
        fail(f"no written constraints {path}")
    ports = {}
    periods = {}
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"create_clock -name (\S+) -period ([0-9.]+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(.+)\}\]$",
                         line)
        if match:
            direction, value, clock, options, port = match.groups()
            entry = ports.setdefault(port, {"direction": direction})
            entry["clock"] = clock
            entry["reference"] = "mean arrival" if "-reference_pin" in options else "pin"
            for bound in ("max", "min"):
                if f"-{bound}" in options or ("-max" not in options and "-min" not in options):
                    entry[bound] = float(value)
            continue
        match = re.match(r"set_driving_cell -lib_cell (\S+) .*\[get_ports \{(.+)\}\]$", line)
        if match:
            entry = ports.setdefault(match.group(2), {})
            entry["driver"] = match.group(1)
            entry.setdefault("direction", "input")
            continue
        match = re.match(r"set_load -pin_load ([0-9.]+) \[get_ports \{(.+)\}\]$", line)
        if match:
            entry = ports.setdefault(match.group(2), {})
            entry["load"] = float(match.group(1))
            entry.setdefault("direction", "output")
            continue
        if line.startswith(BUDGET_COMMANDS):
            fail(f"{path}: unparsed line: {line[:200]}")
    if not periods:
        fail(f"{path}: no clock")
    return ports, periods


def read_uncertainty(path, check="setup"):
    match = re.search(rf"set_clock_uncertainty -{check} ([0-9.]+) clk_core", path.read_text())
    if not match:
        fail(f"{path}: no {check} uncertainty of clk_core")
    return float(match.group(1))


def interface_of(port):
    name = port.split("[")[0]
    bus = "[*]" if "[" in port else ""
    if "_" not in name or name.split("_")[0] in ("scan", "test", "rst", "clk"):
        return name + bus
    return name.split("_")[0] + "_*"


def budget_rows(corners, periods):
    groups = OrderedDict()
    for port in sorted(set().union(*corners.values())):
        entries = {}
        for corner, ports in corners.items():
            if port not in ports:
                fail(f"port {port} is missing from the {CORNER_NAMES[corner]} constraints")
            entry = dict(ports[port])
            if "max" not in entry and "min" not in entry:
                entry.update(clock="-", max=None, min=None, reference="no delay")
            elif "max" not in entry or "min" not in entry:
                fail(f"port {port} has only one of its delays at {CORNER_NAMES[corner]}")
            entries[corner] = entry
        entry = entries["slow"]
        for corner, other in entries.items():
            for field in ("direction", "clock", "reference", "driver", "load"):
                if other.get(field) != entry.get(field):
                    fail(f"port {port}: {field} differs between SS and {CORNER_NAMES[corner]}")
        key = (interface_of(port), entry["direction"], entry["clock"],
               tuple(entries[corner]["max"] for corner in CORNERS), tuple(entries[corner]["min"] for corner in CORNERS),
               entry["reference"],
               entry.get("driver", "-") if entry["direction"] == "input" else "-",
               entry.get("load", "-") if entry["direction"] == "output" else "-")
        groups.setdefault(key, []).append(port)
    # An interface whose ports have several budgets is listed by its signals.
    split = Counter(key[:2] for key in groups)
    labels = {}
    for key, members in groups.items():
        if split[key[:2]] > 1:
            labels[key] = ", ".join(sorted({port.split("[")[0] + ("[*]" if "[" in port else "") for port in members}))
        else:
            labels[key] = key[0]
    width = max([12] + [len(label) for label in labels.values()])
    rows = []
    for key, members in groups.items():
        interface, direction, clock, highs, lows, reference, driver, load = key
        if highs[0] is None:
            delays = f"{'-':>8} {'-':>6} {'-':>7} {'-':>7}"
        else:
            # A max delay that differs by corner is shown as SS/FF.
            high = f"{highs[0]:.2f}" if len(set(highs)) == 1 else "/".join(f"{value:g}" for value in highs)
            delays = f"{high:>8} {highs[0] / periods[clock]:6.1%} " + " ".join(f"{low:7.2f}" for low in lows)
        rows.append(f"  {labels[key]:<{width}} {direction:<6} {len(members):>5}  {clock:<8} {delays}  {reference:<13} "
                    f"{driver:<18} {load}")
    return rows, width


# Slice port budgets against the spine side
def bus_of(port):
    return port.split("[")[0]


def table_at(table, x):
    index, values = table
    i = 0
    while i < len(index) - 2 and x > index[i + 1]:
        i += 1
    return values[i] + (values[i + 1] - values[i]) * (x - index[i]) / (index[i + 1] - index[i])


def spine_sides(sessions, corner, period, hold_uncertainty):
    top = sessions[("tbu", "func", corner)][1]
    own = sessions[("tbu_slice", "func", corner)][1]
    own_mean = own.get("own_mean")
    if own_mean is None or own.get("own_pin") is None or own.get("own_slew") is None:
        fail(f"no mean clock arrival or clock slew in the slice's func {corner} session")
    if sorted(top["taps"]) != [0, 1, 2, 3] or not top["pins"]:
        fail(f"no slice taps or slice pins in the top's func {corner} session")
    if sorted(top.get("tap_slews", {})) != [0, 1, 2, 3] or "tree" not in top:
        fail(f"no tap slews or slice clock tree table in the top's func {corner} session")
    # The slice's own mean was timed with its own clock driver. The slew that reaches a tap at the
    # top moves every flop of that slice by the change of the view's clock tree path.
    shifts = {index: table_at(top["tree"], slew) - table_at(top["tree"], own["own_slew"])
              for index, slew in top["tap_slews"].items()}
    means = {index: tap + own_mean + shifts[index] for index, tap in top["taps"].items()}
    sides = {}
    for (index, port), (direction, setup, hold) in top["pins"].items():
        mean = means[index]
        if direction == "input":
            setup_side = None if setup is None else setup - mean
            hold_side = None if hold is None else hold - mean
        else:
            setup_side = None if setup is None else mean + period - setup
            hold_side = None if hold is None else hold - mean - hold_uncertainty
        sides[(index, port)] = (direction, setup_side, hold_side)
    return sides, means, own_mean, shifts


def port_budget_tables(sessions, folder):
    budgets = {}
    hold_uncertainty = {}
    for corner in CORNERS:
        slice_sdc = folder / f"tbu_slice_func_{corner}.sdc"
        budgets[corner], periods = read_written_sdc(slice_sdc)
        hold_uncertainty[corner] = read_uncertainty(slice_sdc, "hold")
        if corner == "slow":
            period = periods["clk_core"]
            setup_uncertainty = read_uncertainty(slice_sdc, "setup")
        elif periods["clk_core"] != period:
            fail(f"{slice_sdc}: clk_core period {periods['clk_core']:g} ps, {period:g} ps at SS")
    corners = {corner: spine_sides(sessions, corner, period, hold_uncertainty[corner]) for corner in CORNERS}
    sides, means, own_mean, shifts = corners["slow"]
    over = []

    # Setup per placement, at SS and at FF
    # The spine's share is the slice's max delay, plus the setup uncertainty on outputs, where the
    # spine side counts it too. The shares were derived at SS, and FF is held to them as well.
    lines = []
    for corner in CORNERS:
        corner_sides, _, _, corner_shifts = corners[corner]
        rows = OrderedDict()
        untimed = OrderedDict()
        for (index, port), (direction, setup_side, _) in sorted(corner_sides.items(),
                                                                 key=lambda item: (item[1][0], item[0][1])):
            for budget_corner in CORNERS:
                entry = budgets[budget_corner].get(port)
                if entry is None or entry.get("max") is None or entry.get("min") is None:
                    fail(f"slice port {port} has no port budget in the {CORNER_NAMES[budget_corner]} constraints")
                if entry["direction"] != direction:
                    fail(f"slice port {port} is an {direction} at the top and an {entry['direction']} in the slice")
            entry = budgets[corner][port]
            bus = bus_of(port)
            row = rows.setdefault(bus, {"direction": direction, "sides": {}, "margin": None})
            if setup_side is None:
                untimed.setdefault(bus, set()).add((index, port))
                continue
            share = entry["max"] + (setup_uncertainty if direction == "output" else 0.0)
            row["sides"][index] = max(row["sides"].get(index, -1e9), setup_side)
            margin = share - setup_side
            if row["margin"] is None or margin < row["margin"][0]:
                row["margin"] = (margin, share, index)
        name = CORNER_NAMES[corner]
        if corner == "slow":
            lines.append(f"Slice port budgets, func: spine side against its share, SS, top with views (ps from the "
                         f"slice's mean flop arrival, its tap plus its own {own_mean:.1f} ps from its clock pin and "
                         f"{min(shifts.values()):.1f} to {max(shifts.values()):.1f} ps for the slew at the tap; "
                         f"FF {min(corners['fast'][3].values()):.1f} to {max(corners['fast'][3].values()):.1f} ps)")
        else:
            lines.append(f"Slice port budgets, func: spine side against its share, {name}, top with views "
                         f"(the slice's own mean at {name} and {min(corner_shifts.values()):.1f} to "
                         f"{max(corner_shifts.values()):.1f} ps for the slew at the tap)")
        lines.append(f"  {'port':<16} {'dir':<3} {'share':>7} {'of T':>5} " +
                     " ".join(f"{orientation:>7}" for orientation in SLICE_ORIENTATIONS) + f" {'margin':>8}")
        for bus, row in rows.items():
            if row["margin"] is None:
                over.append(f"{bus} setup untimed at {name}")
                lines.append(f"  {bus:<16} {row['direction'][:3]:<3} {'-':>7} {'-':>5} " +
                             " ".join(f"{'-':>7}" for _ in SLICE_ORIENTATIONS) + f" {'untimed':>8}*")
                continue
            margin, share, index = row["margin"]
            if margin < 0:
                over.append(f"{bus} setup at {name} in {SLICE_ORIENTATIONS[index]} (margin {margin:+.1f} ps)")
            placements = " ".join(f"{row['sides'][index]:7.1f}" if index in row["sides"] else f"{'-':>7}"
                                  for index in range(4))
            lines.append(f"  {bus:<16} {row['direction'][:3]:<3} {share:7.1f} {share / period:5.0%} {placements} "
                         f"{margin:+8.1f}{'*' if margin < 0 else ' '}")
        if corner == "slow":
            lines.append(f"  The share is the slice's max delay of the port, plus the {setup_uncertainty:g} ps setup "
                         f"uncertainty on outputs, which the spine side includes. The slice gets the rest of the "
                         f"{period:g} ps.")
        if untimed:
            lines.append("  Pins without a spine path at the top, over the four slices: " +
                         ", ".join(f"{bus} {len(pins)} ({len({port for _, port in pins})} ports)"
                                   for bus, pins in untimed.items()) + ".")
        lines.append("")

    # Ring hops from slice to slice
    # The two budgets together cover the hop: the sender's share and the receiver's share leave
    # the period less the uncertainty for the wire, counted between the two slices' means.
    top = sessions[("tbu", "func", "slow")][1]
    if sorted(top["ring"]) != [(0, 1), (1, 2), (2, 3), (3, 0)]:
        fail("the top's func slow session lacks some ring hop")
    run_in = min(entry["max"] for port, entry in budgets["slow"].items() if bus_of(port) == "run_in")
    run_out = min(entry["max"] for port, entry in budgets["slow"].items() if bus_of(port) == "run_out")
    allowance = run_in + run_out + setup_uncertainty - period
    direct = [(hop, wire) for hop, wire in sorted(top["ring"].items()) if wire is not None]
    if not direct:
        fail("no ring hop runs from slice to slice")
    for (sender, receiver), wire in direct:
        time = wire + means[sender] - means[receiver]
        margin = allowance - time
        if margin < 0:
            over.append(f"ring {sender} to {receiver} (margin {margin:+.1f} ps)")
        lines.append(f"  ring {sender} to {receiver}: run_out to run_in {time:.1f} ps against {allowance:.1f} ps "
                     f"(run_in {run_in:g} + run_out {run_out:g} + {setup_uncertainty:g} - {period:g}), margin "
                     f"{margin:+.1f}{' *' if margin < 0 else ''}")

    # Hold, worst placement at each corner against that corner's bound
    lines.append("")
    lines.append("Slice port budgets, func: spine side of hold against the minimum delays of each corner, top with "
                 "views (ps past the mean; outputs: how long the spine needs them held)")
    columns = " ".join(f"{'bound ' + CORNER_NAMES[corner]:>8} {CORNER_NAMES[corner]:>7} {'':<4}" for corner in CORNERS)
    lines.append(f"  {'port':<16} {'dir':<3} {columns} {'margin':>8}")
    for bus, row in rows.items():
        direction = row["direction"]
        cells = []
        margins = []
        for corner in CORNERS:
            ports = [port for port in budgets[corner] if bus_of(port) == bus]
            bounds = [budgets[corner][port]["min"] if direction == "input" else -budgets[corner][port]["min"]
                      for port in ports]
            bound = (max(bounds) if direction == "input" else min(bounds)) + 0.0
            found = [(value[2], index) for (index, port), value in corners[corner][0].items()
                     if bus_of(port) == bus and value[2] is not None]
            if not found:
                over.append(f"{bus} hold untimed at {CORNER_NAMES[corner]}")
                cells.append(f"{bound:8.1f} {'untimed':>7} {'':<4}")
                continue
            value, index = min(found) if direction == "input" else max(found)
            margin = (value - bound) if direction == "input" else (bound - value)
            if margin < 0:
                over.append(f"{bus} hold at {CORNER_NAMES[corner]} in {SLICE_ORIENTATIONS[index]} "
                            f"(margin {margin:+.1f} ps)")
            margins.append(margin)
            cells.append(f"{bound:8.1f} {value:7.1f} {SLICE_ORIENTATIONS[index]:<4}")
        short = len(margins) < len(CORNERS) or min(margins) < 0
        margin = f"{'-':>8}" if len(margins) < len(CORNERS) else f"{min(margins):+8.1f}"
        lines.append(f"  {bus:<16} {direction[:3]:<3} {' '.join(cells)} {margin}{'*' if short else ' '}")
    uncertainty = " and ".join(f"{hold_uncertainty[corner]:g} ps at {CORNER_NAMES[corner]}" for corner in CORNERS)
    if len(set(hold_uncertainty.values())) == 1:
        uncertainty = f"{hold_uncertainty['slow']:g} ps"
    lines.append("  The bound is the slice's min input delay, or its min output delay negated, as the constraints give "
                 "it at that corner.")
    lines.append(f"  The margin is the smaller of the two corners'. The spine side of an output leaves out the "
                 f"{uncertainty} hold uncertainty, which the slice's own check charges.")
    lines.append(f"  * over the share or the bound, or untimed: {len(over)}")
    return lines, over


# Exceptions and their reasons
EXCEPTION_COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
                      "set_case_analysis", "set_disable_timing", "set_clock_groups")


def exceptions(sdc):
    lines = Path(sdc).read_text().splitlines()
    blocks = OrderedDict()
    for index, line in enumerate(lines):
        if not line.startswith(EXCEPTION_COMMANDS):
            continue
        cursor = index - 1
        while cursor >= 0 and lines[cursor].strip() and not lines[cursor].startswith("#"):
            cursor -= 1
        comment = []
        while cursor >= 0 and lines[cursor].startswith("#"):
            comment.insert(0, lines[cursor].lstrip("# ").rstrip())
            cursor -= 1
        if not comment:
            fail(f"{sdc}:{index + 1}: exception without a comment above it")
        if len(comment) > 1 and len(comment[0].split()) <= 6 and not comment[0].endswith("."):
            label, reason = comment[0], " ".join(comment[1:])
        else:
            label, reason = "", " ".join(comment)
        entry = blocks.setdefault((label, reason), {"commands": []})
        command = re.sub(r"\s+", " ", line)
        command = command.replace("-ignore_clock_latency ", "")
        entry["commands"].append(command)
    return blocks




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", type=Path, required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--build-record", type=Path, required=True)
    parser.add_argument("--layouts", type=Path, nargs="+", required=True)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--budgets", type=Path, required=True)
    arguments = parser.parse_args()
    if not arguments.slice_run or not arguments.top_run:
        fail("name the slice's and the top's run")
    commit = build_commit(arguments.build_record, arguments.layouts)

    sessions = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                sessions[(level, mode, corner)] = read_session(
                    arguments.sessions / f"{level}_{mode}_{corner}.txt")
    clock = {corner: read_clock_tree(arguments.sessions / f"clock_tree_{corner}.log",
                                     arguments.sessions / f"clock_tree_{corner}.rc") for corner in CORNERS}

    out = []
    out.append(f"TBU timing at hand-off: slice run {arguments.slice_run}, top run {arguments.top_run}, "
               f"commit {commit['name']} ({commit['source']})")
    out.append("Slack in ps at SS and FF with 5% derates. Levels: the slice alone and the top with the slices' "
               "views, on the flow's extraction of each level, and flat (both netlists), on the extraction that make "
               "handoff gives it, sign-off's.")
    out.append("")

    # Worst paths
    out.append("Worst paths")
    out.append(f"  {'level':<9} {'mode':<5} {'check':<5} {'corner':<6} {'slack':>8}  start -> end")
    for level in LEVELS:
        for mode in MODES:
            for delay, check in CHECKS.items():
                for corner in CORNERS:
                    slack, start, end = path_of(sessions, level, mode, corner, "worst", delay)
                    out.append(f"  {level:<9} {mode:<5} {check:<5} {CORNER_NAMES[corner]:<6} {signed(slack)}  "
                               f"{start} -> {end}")
    out.append("")

    # Ring
    out.append("Run-state ring, func, flat: worst path of each hop (1 to 2 and 3 to 0 pass a spine flop)")
    out.append(f"  {'hop':<7} {'setup SS':>9} {'setup FF':>9} {'hold SS':>9} {'hold FF':>9}  worst setup at SS")
    for sender in range(4):
        receiver = (sender + 1) % 4
        cells = []
        worst_setup = None
        for delay in CHECKS:
            for corner in CORNERS:
                legs = [path_of(sessions, "flat", "func", corner, f"ring_{sender}_{receiver}{suffix}", delay)
                        for suffix in ("", "_in")]
                leg = min(legs, key=lambda item: item[0])
                cells.append(signed(leg[0]))
                if delay == "max" and corner == "slow":
                    worst_setup = leg
        out.append(f"  {sender} to {receiver}  {' '.join(f'{cell:>9}' for cell in cells)}  "
                   f"{worst_setup[1]} -> {worst_setup[2]}")
    out.append("")

    # Frame-store buses
    out.append("Frame-store buses, func: worst setup at SS and hold at FF, top with views / flat")
    out.append(f"  {'bus':<28} {'setup top':>9} {'flat':>9} {'hold top':>9} {'flat':>9}  worst flat setup")
    buses = (("fs_rd_data_port", "fs_rd_data, port to exchange"),
             ("fs_rd_data_slices", "rows, exchange to slices"),
             ("fs_wr_data_slices", "rows, slices to exchange"),
             ("fs_wr_data_port", "fs_wr_data, exchange to port"))
    for name, label in buses:
        setup_top = path_of(sessions, "tbu", "func", "slow", name, "max")
        setup_flat = path_of(sessions, "flat", "func", "slow", name, "max")
        hold_top = path_of(sessions, "tbu", "func", "fast", name, "min")
        hold_flat = path_of(sessions, "flat", "func", "fast", name, "min")
        out.append(f"  {label:<28} {signed(setup_top[0]):>9} {signed(setup_flat[0]):>9} {signed(hold_top[0]):>9} "
                   f"{signed(hold_flat[0]):>9}  {setup_flat[1]} -> {setup_flat[2]}")
    out.append("")

    # Slice crossings
    out.append("Slice crossings, func, flat slack")
    out.append(f"  {'slice':<10} {'in setup':>9} {'in hold':>9} {'out setup':>9} {'out hold':>9}")
    for index in range(4):
        cells = [path_of(sessions, "flat", "func", corner, f"slice_{direction}_{index}", delay)[0]
                 for direction in ("in", "out") for delay, corner in (("max", "slow"), ("min", "fast"))]
        out.append(f"  {index} {SLICE_ORIENTATIONS[index]:<8} {' '.join(f'{signed(cell):>9}' for cell in cells)}")
    out.append("")

    # Slice port budgets against the spine side
    budget_lines, over = port_budget_tables(sessions, arguments.sessions)
    out += budget_lines
    out.append("")

    # Clock
    out.append("clk_core, flat, late arrivals from the clk_core pin (scripts/clock_tree.tcl)")
    for corner in CORNERS:
        figures = clock[corner]
        count, low, mean, high = insertion(figures["levels"])
        tap_value, tap_verdict, tap_text = figures["tap_spread"]
        late = f", late arrivals only {figures['tap_late']:.1f} ps" if "tap_late" in figures else ""
        out.append(f"  {CORNER_NAMES[corner]}  tap spread {tap_value:.1f} ps{', ' + tap_verdict if tap_verdict else ''}: "
                   f"{tap_text}{late}")
        out.append(f"      insertion to {count} flops: min {low:.1f}, mean {mean:.1f}, max {high:.1f} ps; "
                   f"insertion_max {figures['insertion_max'][1] or '-'}, skew {figures['skew'][0]:.1f} ps "
                   f"{figures['skew'][1]}")
        gap, verdict, spine, slices = figures["balance"]
        out.append(f"      spine mean {spine:.1f} ps, slices' mean {slices:.1f} ps, spine less slices {gap:+.1f} ps, "
                   f"balance {verdict}")
    out.append("")

    # Exceptions
    out.append("Timing exceptions and case analysis, with the reason given in the constraints")
    for sdc in ("tbu_func.sdc", "tbu_shift.sdc", "tbu_slice_func.sdc", "tbu_slice_shift.sdc"):
        for (label, reason), entry in exceptions(arguments.constraints / sdc).items():
            out.append(f"  {sdc}{', ' + label if label else ''}: {'; '.join(entry['commands'])}")
            out += textwrap.wrap(reason, width=118, initial_indent="      ", subsequent_indent="      ")

    arguments.report.write_text("\n".join(out) + "\n")

    # Budgets
    table = [f"Port budgets as read by the timer: slice run {arguments.slice_run}, top run {arguments.top_run}, "
             f"commit {commit['name']} ({commit['source']})",
             "Delays in ps from the clock's mean arrival at the level's registers (or from the clock pin), "
             "fraction of the clock's period, minimum delays as read at SS and at FF, driver of inputs and load (fF) "
             "of outputs.",
             "The slice's set is one for all four placements (R0, MY, R180, MX).", ""]
    for level in ("tbu_slice", "tbu"):
        for mode in MODES:
            ports = {}
            for corner in CORNERS:
                ports[corner], periods = read_written_sdc(arguments.sessions / f"{level}_{mode}_{corner}.sdc")
                if corner == "slow":
                    clocks = periods
                elif periods != clocks:
                    fail(f"the {level} {mode} constraints give other clocks at SS and FF")
            rows, width = budget_rows(ports, clocks)
            if not rows:
                fail(f"no port budget in the {level} {mode} constraints")
            names = ", ".join(f"{name} {value:g} ps" for name, value in clocks.items())
            header = (f"  {'interface':<{width}} {'dir':<6} {'ports':>5}  {'clock':<8} {'max':>8} {'of T':>6} "
                      f"{'min SS':>7} {'min FF':>7}  {'counted from':<13} {'driver':<18} load")
            table += [f"{level}, {mode} ({names})", header] + rows + [""]
    arguments.budgets.write_text("\n".join(table))
    print(f"timing report in {arguments.report}, budgets in {arguments.budgets}")

    # A row over its share or bound fails the hand-off once both files are written.
    if over:
        fail(f"{len(over)} over the share or the bound, or untimed: {'; '.join(over)}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, ManifestError, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"timing_report FAIL  {error}", file=sys.stderr)
        sys.exit(1)
