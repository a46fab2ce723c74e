#!/usr/bin/env python3
"""Short timing report of the hand-off, and the port budget tables, from the report's sessions."""

import argparse
import re
import sys
import textwrap
from collections import OrderedDict
from pathlib import Path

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
    values = {"slice_ports": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session":
            continue
        if kind == "path" and len(fields) == 6:
            name, delay, slack, start, end = fields[1:]
            paths[(name, delay)] = (float(slack), start, end)
        elif kind == "own_mean" and len(fields) == 2:
            values["own_mean"] = float(fields[1])
        elif kind == "slice_ports" and len(fields) == 7:
            index = int(fields[1])
            values["slice_ports"][index] = {
                "tap": float(fields[2]), "latest_in": float(fields[3]), "latest_pin": fields[4],
                "earliest_out": float(fields[5]), "earliest_pin": fields[6]}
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
        match = re.match(r"^tap_late\s+([-0-9.]+) ps", line)
        if match:
            found["tap_late"] = float(match.group(1))
            continue
        match = re.match(r"^level\s+(\S+)\s+(\d+) flops\s+min\s+([-0-9.]+)\s+mean\s+([-0-9.]+)\s+max\s+([-0-9.]+)",
                         line)
        if match:
            level, count, low, mean, high = match.groups()
            found["levels"].append((level, int(count), float(low), float(mean), float(high)))
    for name in ("tap_spread", "insertion_max", "skew"):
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
    if not periods:
        fail(f"{path}: no clock")
    return ports, periods


def read_uncertainty(path):
    match = re.search(r"set_clock_uncertainty -setup ([0-9.]+) clk_core", path.read_text())
    if not match:
        fail(f"{path}: no setup uncertainty of clk_core")
    return float(match.group(1))


def interface_of(port):
    name = port.split("[")[0]
    bus = "[*]" if "[" in port else ""
    if "_" not in name or name.split("_")[0] in ("scan", "test", "rst", "clk"):
        return name + bus
    return name.split("_")[0] + "_*"


def budget_rows(ports, periods):
    groups = OrderedDict()
    for port in sorted(ports):
        entry = ports[port]
        if "max" not in entry and "min" not in entry:
            entry.update(clock="-", max=None, min=None, reference="no delay")
        elif "max" not in entry or "min" not in entry:
            fail(f"port {port} has only one of its delays")
        clock = entry["clock"]
        key = (interface_of(port), entry["direction"], clock, entry["max"], entry["min"], entry["reference"],
               entry.get("driver", "-") if entry["direction"] == "input" else "-",
               entry.get("load", "-") if entry["direction"] == "output" else "-")
        groups.setdefault(key, []).append(port)
    rows = []
    for key, members in groups.items():
        interface, direction, clock, high, low, reference, driver, load = key
        if high is None:
            delays = f"{'-':>8} {'-':>6} {'-':>6}"
        else:
            delays = f"{high:8.2f} {high / periods[clock]:6.1%} {low:6.2f}"
        rows.append(f"  {interface:<12} {direction:<6} {len(members):>5}  {clock:<8} {delays}  {reference:<13} "
                    f"{driver:<18} {load}")
    return rows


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
    parser.add_argument("--commit", required=True)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--budgets", type=Path, required=True)
    arguments = parser.parse_args()
    if not arguments.slice_run or not arguments.top_run:
        fail("name the slice's and the top's run")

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
               f"commit {arguments.commit}")
    out.append("Slack in ps at SS and FF with 5% derates and the flow's extracted parasitics of each level. Levels: "
               "the slice alone, the top with the slices' views, flat (both netlists).")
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

    # Slice crossings and budgets
    top_ports, top_periods = read_written_sdc(arguments.sessions / "tbu_func.sdc")
    slice_ports, slice_periods = read_written_sdc(arguments.sessions / "tbu_slice_func.sdc")
    period = top_periods["clk_core"]
    budgets = sorted({entry["max"] for entry in slice_ports.values() if "max" in entry})
    if len(budgets) != 1:
        fail(f"the slice's functional port budgets are not one value: {budgets}")
    budget = budgets[0]
    own_mean = sessions[("tbu_slice", "func", "slow")][1].get("own_mean")
    placements = sessions[("tbu", "func", "slow")][1]["slice_ports"]
    if own_mean is None or sorted(placements) != [0, 1, 2, 3]:
        fail("the slice's mean clock arrival or the ports of some slice are missing")
    out.append(f"Slice crossings, func, flat slack; outside time against the slice's budget of {budget:.2f} ps "
               f"({budget / period:.0%}), SS, top with views")
    uncertainty = read_uncertainty(arguments.sessions / "tbu_slice_func.sdc")
    out.append(f"  {'slice':<10} {'in setup':>9} {'in hold':>9} {'out setup':>9} {'out hold':>9} "
               f"{'outside in':>10} {'outside out':>11}  latest input, earliest output")
    for index in range(4):
        cells = [path_of(sessions, "flat", "func", corner, f"slice_{direction}_{index}", delay)[0]
                 for direction in ("in", "out") for delay, corner in (("max", "slow"), ("min", "fast"))]
        ports = placements[index]
        mean = ports["tap"] + own_mean
        outside_in = ports["latest_in"] - mean
        outside_out = mean + period - ports["earliest_out"]
        over_in = "*" if outside_in > budget else " "
        over_out = "*" if outside_out > budget + uncertainty else " "
        out.append(f"  {index} {SLICE_ORIENTATIONS[index]:<8} {' '.join(f'{signed(cell):>9}' for cell in cells)} "
                   f"{outside_in:9.1f}{over_in} {outside_out:10.1f}{over_out}  {ports['latest_pin']}, "
                   f"{ports['earliest_pin']}")
    out.append(f"  Outside time counts from the slice's mean flop arrival, its tap plus its own mean of {own_mean:.1f} ps. "
               f"Outside out includes the {uncertainty:g} ps setup uncertainty. * over the budget.")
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
             f"commit {arguments.commit}",
             "Delays in ps from the clock's mean arrival at the level's registers (or from the clock pin), "
             "fraction of the clock's period, driver of inputs and load (fF) of outputs.",
             "The slice's set is one for all four placements (R0, MY, R180, MX).", ""]
    header = (f"  {'interface':<12} {'dir':<6} {'ports':>5}  {'clock':<8} {'max':>8} {'of T':>6} {'min':>6}  "
              f"{'counted from':<13} {'driver':<18} load")
    for level in ("tbu_slice", "tbu"):
        for mode in MODES:
            ports, periods = read_written_sdc(arguments.sessions / f"{level}_{mode}.sdc")
            rows = budget_rows(ports, periods)
            if not rows:
                fail(f"no port budget in the {level} {mode} constraints")
            clocks = ", ".join(f"{name} {value:g} ps" for name, value in periods.items())
            table += [f"{level}, {mode} ({clocks})", header] + rows + [""]
    arguments.budgets.write_text("\n".join(table))
    print(f"timing report in {arguments.report}, budgets in {arguments.budgets}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"timing_report FAIL  {error}", file=sys.stderr)
        sys.exit(1)
