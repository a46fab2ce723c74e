#!/usr/bin/env python3
"""Manifest of the hand-off folder: commit, runs, every file, what made it and what it was checked against."""

import argparse
import hashlib
import json
import math
import re
import subprocess
import sys
from pathlib import Path


class ManifestError(Exception):
    pass


def fail(text):
    raise ManifestError(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


# Commit of the build
# make signoff records the commit and the work tree's state before it builds, because its --record
# run rewrites runs/signoff.csv and the tree is no longer clean at hand-off. The timing report names
# the commit through this function as well.
def work_tree():
    changes = git("status", "--porcelain").splitlines()
    untracked = sum(line.startswith("??") for line in changes)
    return git("rev-parse", "HEAD"), len(changes) - untracked, untracked


def build_commit(record, layouts):
    if record.is_file():
        try:
            fields = dict(line.split(None, 1) for line in record.read_text().splitlines() if line.strip())
            commit, changed, untracked = fields["commit"], int(fields["changed"]), int(fields["untracked"])
        except (KeyError, ValueError):
            fail(f"{record}: unreadable build record")
        if not re.fullmatch(r"[0-9a-f]{40}", commit):
            fail(f"{record}: no commit in the build record")
        # A layout older than the record was not built by the make signoff that wrote it.
        older = [str(path) for path in layouts if path.stat().st_mtime < record.stat().st_mtime]
        if older:
            fail(f"{', '.join(older)} older than the build record {record}, so not built at its commit")
        source = f"recorded by make signoff before it built, {record}"
    else:
        commit, changed, untracked = work_tree()
        source = f"the work tree at hand-off, since there is no build record {record}"
    tree = ("clean work tree" if not changed and not untracked
            else f"{changed} changed and {untracked} untracked files in the work tree")
    name = git("rev-parse", "--short", commit) + ("+changes" if changed or untracked else "")
    return {"commit": commit, "name": name, "tree": tree, "source": source}


# Sign-off runs
def signoff_run(folder, level):
    path = folder / level / "report.json"
    if not path.is_file():
        return {"path": path, "verdict": "missing", "hashes": set()}
    report = json.loads(path.read_text())
    return {"path": path, "verdict": report.get("verdict", "none"), "hashes": set(report.get("inputs", {}).values())}


def signoff_text(digest, runs, what):
    found = [f"{level} ({run['verdict']}, {run['path']})" for level, run in runs.items() if digest in run["hashes"]]
    if not found:
        return None
    return f"{what} of the sign-off run of " + " and ".join(found)


# The merged GDS must hold the slice's own layout under each of the four instances.
def merged_gds(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    top = layout.cell("tbu")
    block = layout.cell("tbu_slice")
    if top is None or block is None:
        fail(f"{path}: no cell tbu or tbu_slice")
    instances = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
    shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
    children = sum(1 for _ in block.each_inst())
    if instances != 4 or shapes + children == 0:
        fail(f"{path}: {instances} instances of tbu_slice, whose cell holds {shapes} shapes and {children} instances")
    return f"holds 4 instances of tbu_slice, whose cell holds {shapes} shapes and {children} cell instances"


# Worst slack of each interface: the top's views in their wrapper, and the top's sign-off run
INTERFACES = ("ing", "ec", "fs", "ahb")
DIRECTIONS = ("input", "output")
CHECKS = ("setup", "hold")
CORNERS = {"slow": "SS", "fast": "FF"}
PORT = re.compile(r"^(%s)_[^/]*$" % "|".join(INTERFACES))


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def view_timing(folder):
    figures = {}
    arrivals = {}
    for corner in CORNERS:
        path = folder / "work" / f"view_timing_{corner}.txt"
        if not path.is_file():
            fail(f"{path}: missing")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            try:
                if fields[0] == "group" and len(fields) == 7:
                    figures[(fields[1], fields[2], fields[3], corner)] = finite(fields[4])
                elif fields[0] == "chip_arrival" and len(fields) == 3:
                    arrivals[(fields[1], corner)] = finite(fields[2])
                elif fields[0] != "session":
                    fail(f"{path}: unreadable line {line!r}")
            except ValueError:
                fail(f"{path}: unreadable line {line!r}")
    return figures, arrivals


# Sign-off's table of paths lists the worst path of each endpoint as
# slack, min or max, check, flag, slack in ns, endpoint, startpoint.
def signoff_timing(folder):
    figures = {}
    for corner, name in CORNERS.items():
        path = folder / "tbu" / "timing" / "func" / name / "sta.tsv"
        if not path.is_file():
            fail(f"{path}: missing")
        rows = 0
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{path}: unreadable line {line!r}")
            check = fields[2]
            if check in ("setup", "hold"):
                direction, port = "input", fields[6]
            elif check in ("output setup", "output hold"):
                direction, port, check = "output", fields[5], check.split()[1]
            else:
                continue
            try:
                slack = finite(fields[4]) * 1000
            except ValueError:
                fail(f"{path}: unreadable line {line!r}")
            rows += 1
            found = PORT.match(port)
            if found:
                key = (found.group(1), direction, check, corner)
                figures[key] = min(slack, figures.get(key, slack))
        if rows == 0:
            fail(f"{path}: no setup or hold path")
    return figures


def slack_table(folder, signoff):
    view, arrivals = view_timing(folder)
    top = signoff_timing(signoff)
    keys = [(interface, direction, check, corner) for interface in INTERFACES for direction in DIRECTIONS
            for corner in CORNERS for check in CHECKS]
    for figures, where in ((view, "the wrapper's sessions"), (top, "the top's sign-off run")):
        missing = [key for key in keys if key not in figures]
        if missing:
            fail(f"no figure in {where} for {[' '.join(key) for key in missing[:4]]} ({len(missing)} in all)")
    for clock in ("clk_core", "hclk"):
        for corner in CORNERS:
            if (clock, corner) not in arrivals:
                fail(f"no chip arrival of {clock} at the {corner} corner in the wrapper's sessions")
    means = ", ".join(f"{clock} {arrivals[(clock, 'slow')]:.2f} ps at SS and {arrivals[(clock, 'fast')]:.2f} at FF"
                      for clock in ("clk_core", "hclk"))
    lines = ["Top views read back: worst slack (ps) of each interface, the top's Liberty views in a one-instance "
             "wrapper (work/view_timing_*.txt) against the top's sign-off run "
             f"({signoff}/tbu/timing/func/*/sta.tsv)",
             f"The wrapper's chip clocks arrive at sign-off's mean clock arrival at the top's registers: {means}.",
             "Sign-off lists the worst path of each endpoint only, so its input figure is the worst among the "
             "endpoints whose worst path starts at the interface.",
             "  interface  dir     corner  setup view  sign-off  difference  hold view  sign-off  difference"]
    for interface, direction, _, corner in keys[::2]:
        row = [f"  {interface + '_*':9s}  {direction:6s}  {CORNERS[corner]:6s}"]
        for check in CHECKS:
            own = view[(interface, direction, check, corner)]
            other = top[(interface, direction, check, corner)]
            row.append(f"{own:+10.2f}  {other:+8.2f}  {own - other:+10.2f}")
        lines.append("  ".join(row))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--slice-dir", type=Path, required=True)
    parser.add_argument("--slice-views", type=Path, required=True)
    parser.add_argument("--top-dir", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--build-record", type=Path, required=True)
    arguments = parser.parse_args()
    folder = arguments.dir
    slice_run, top_run = arguments.slice_run, arguments.top_run

    layouts = [arguments.slice_dir / "6_final.odb", arguments.top_dir / "6_final.odb"]
    built = build_commit(arguments.build_record, layouts)
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain").splitlines()
    changed = [line for line in changes if not line.startswith("??")]
    untracked = [line for line in changes if line.startswith("??")]
    runs = {level: signoff_run(arguments.signoff, level) for level in ("tbu_slice", "tbu")}
    made_here = f"written by make handoff at commit {commit[:12]}"

    def history(path):
        last = git("log", "-1", "--format=%h %cs", "--", path) or "never committed"
        state = "changed in the work tree" if any(line[3:] == path for line in changes) else "as committed"
        return f"{path}, last commit {last}, {state}"

    slice_flow = f"the slice's flow, run {slice_run}"
    top_flow = f"the top's flow, run {top_run}"
    views_warnings = []
    for log in sorted((folder / "work").glob("tbu_views_*.log")):
        views_warnings += [re.sub(r"^\[WARNING [^]]*\]\s*", "", line.strip())
                           for line in log.read_text().splitlines() if "WARNING" in line]
    views_note = "; ".join(sorted(set(views_warnings))) or "no warning in the sessions' logs"
    views_read = ("pins checked against the other views, linked and timed in a one-instance wrapper at SS and FF; "
                  "worst slack of each interface below")

    # Files: source (None where made here), made by, checked, not checked
    files = {
        "tbu_slice/tbu_slice.gds": (arguments.slice_dir / "6_final.gds", slice_flow, "signoff",
                                    "-"),
        "tbu_slice/tbu_slice.lef": (arguments.slice_views / "tbu_slice.lef", f"flow/tbu_slice/views.tcl, {slice_run}",
                                    "signoff", "not compared with the GDS by a check of its own"),
        "tbu_slice/tbu_slice_slow.lib": (arguments.slice_views / "tbu_slice_slow.lib",
                                         f"flow/tbu_slice/views.tcl, {slice_run}", "signoff",
                                         "arcs not compared one by one with the slice's own timing"),
        "tbu_slice/tbu_slice_typical.lib": (arguments.slice_views / "tbu_slice_typical.lib",
                                            f"flow/tbu_slice/views.tcl, {slice_run}", "signoff",
                                            "no timing at the typical corner is run on the top"),
        "tbu_slice/tbu_slice_fast.lib": (arguments.slice_views / "tbu_slice_fast.lib",
                                         f"flow/tbu_slice/views.tcl, {slice_run}", "signoff",
                                         "arcs not compared one by one with the slice's own timing"),
        "tbu_slice/tbu_slice.v": (arguments.slice_dir / "6_final.v", slice_flow,
                                  "read by the report's flat sessions",
                                  "not read by sign-off, whose equivalence check reads the routed DEF"),
        "tbu_slice/tbu_slice.spef": (arguments.slice_dir / "6_final.spef", slice_flow,
                                     "read by the report's slice and flat sessions",
                                     "sign-off extracts its own parasitics; the two were not compared"),
        "tbu_slice/tbu_slice_func.sdc": (Path("constraints/tbu_slice_func.sdc"), "constraints/", "signoff", "-"),
        "tbu_slice/tbu_slice_shift.sdc": (Path("constraints/tbu_slice_shift.sdc"), "constraints/", "signoff", "-"),
        "tbu/tbu.gds": (arguments.top_dir / "6_final.gds", top_flow, "signoff", "-"),
        "tbu/tbu.v": (arguments.top_dir / "6_final.v", top_flow, "read by the report's top and flat sessions",
                      "not read by sign-off, whose equivalence check reads the routed DEF"),
        "tbu/tbu.spef": (arguments.top_dir / "6_final.spef", top_flow, "read by the report's top and flat sessions",
                         "sign-off extracts its own parasitics; the two were not compared"),
        "tbu/tbu.lef": (None, f"flow/tbu/top_views.tcl from the routed top, {made_here}", views_read,
                        "pins and obstructions not compared with the GDS"),
        "tbu/tbu_slow.lib": (None, f"flow/tbu/top_views.tcl at SS with the slices' slow views, {made_here}",
                             views_read, f"arcs not compared one by one with the top's own timing; {views_note}"),
        "tbu/tbu_fast.lib": (None, f"flow/tbu/top_views.tcl at FF with the slices' fast views, {made_here}",
                             views_read, f"arcs not compared one by one with the top's own timing; {views_note}"),
        "tbu/tbu_func.sdc": (Path("constraints/tbu_func.sdc"), "constraints/", "signoff", "-"),
        "tbu/tbu_shift.sdc": (Path("constraints/tbu_shift.sdc"), "constraints/", "signoff", "-"),
        "htree/flow/tbu/htree.tcl": (Path("flow/tbu/htree.tcl"), history("flow/tbu/htree.tcl"), "-",
                                     "the layout is the one of the run named above; whether that run used this "
                                     "version is in the run table"),
        "htree/flow/tbu/clock_arrivals.tcl": (Path("flow/tbu/clock_arrivals.tcl"),
                                              history("flow/tbu/clock_arrivals.tcl"), "-",
                                              "as for htree.tcl"),
        "budgets/port_budgets.txt": (None, f"scripts/timing_report.py from the constraints as the timer read them, "
                                           f"{made_here}", "-", "-"),
        "timing_report.txt": (None, f"scripts/timing_report.py, {made_here}", "-", "-"),
        "integration_tables.rst": (None, f"scripts/integration_tables.py from the routed top's DEF and the hclk "
                                         f"sessions in work/, {made_here}", "-", "-"),
    }

    handed = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                    if path.is_file() and path.parts[len(folder.parts)] != "work" and path.name != "MANIFEST.txt")
    extra = sorted(set(handed) - set(files))
    missing = sorted(set(files) - set(handed))
    if extra or missing:
        fail(f"files not in the manifest's table: {extra}; files missing: {missing}")

    lines = [f"TBU hand-off, slice run {slice_run}, top run {top_run}",
             f"build commit {built['name']}: {built['commit']}, {built['tree']} ({built['source']})",
             f"hand-off written at commit {commit}" +
             (f", with {len(changed)} changed and {len(untracked)} untracked files in the work tree"
              if changes else ", clean work tree"),
             f"sign-off: tbu_slice {runs['tbu_slice']['verdict']}, tbu {runs['tbu']['verdict']} "
             f"({arguments.signoff}/*/report.json)",
             "The run table gives the commit that built each layout. Files the flow made are the build's, and files "
             "written by make handoff are the hand-off commit's.",
             "work/ holds the report's sessions and logs and is not handed over.", ""]
    for name in sorted(files):
        source, made, checked, unchecked = files[name]
        path = folder / name
        digest = sha256(path)
        if source is not None and sha256(source) != digest:
            fail(f"{name} differs from {source}")
        if checked == "signoff":
            checked = signoff_text(digest, runs, "an input") or "not among the inputs of any sign-off run found"
        if name == "tbu/tbu.gds":
            checked += "; " + merged_gds(path)
        lines += [name,
                  f"    sha256   {digest}, {path.stat().st_size} bytes",
                  f"    from     {source if source is not None else '-'}",
                  f"    made by  {made}",
                  f"    checked  {checked}",
                  f"    not      {unchecked}",
                  ""]
    lines += slack_table(folder, arguments.signoff)
    (folder / "MANIFEST.txt").write_text("\n".join(lines))
    print(f"manifest of {len(files)} files in {folder / 'MANIFEST.txt'}")


if __name__ == "__main__":
    try:
        main()
    except (ManifestError, OSError, subprocess.CalledProcessError, json.JSONDecodeError) as error:
        print(f"handoff_manifest FAIL  {error}", file=sys.stderr)
        sys.exit(1)
