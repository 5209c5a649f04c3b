#!/usr/bin/env python3
# Power and queue activity checks

import argparse
import os
import re
import sys

# Each run's activity window, by the notes that the bench prints. The load runs skip their
# first cycles, while the buffers fill.
WINDOWS = {
    "idle": ("idle with probes only", "data to local_out after the idle period", 0),
    "partial": ("25% injection on all nine inputs", None, 100),
    "workload": ("full load on all nine inputs", None, 100),
}
PROGRESS = re.compile(r"flits in, \d+ out, \d+ errors$")
NOTE = re.compile(r"^cycle (\d+): (.*)$")
BUSY = re.compile(r"^queue_bench: busy cycle (\d+) ")
WINDOW_LINE = re.compile(r"^power_main: activity window from cycle (\d+) to (\d+)$")
RELEASE = re.compile(r"^queue_bench: reset released in cycle (\d+)$")

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")
BREAKDOWN = ("clock", "registers", "combinational", "leakage", "cells", "register_files", "total")
TILE_COUNT = 8
IDLE_RATIO_LIMIT = 0.15
PARTIAL_RATIO_LIMIT = 0.40
QUEUE_IDLE_LIMIT = 0.01
ANNOTATED_SHARE_LIMIT = 0.95

# The tool adds up in single precision, so sums of its rows may differ from its own totals
# by a few parts in 10^5.
SUM_TOLERANCE = 1e-3

# lines of the tool's group and instance reports
NUMBER = r"([-+]?\d\.\d+e[-+]\d+)"
GROUP_ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+\d+\.\d%$")
DASHES = re.compile(r"^-+$")
GROUP_HEADING = (re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
                 re.compile(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)$"),
                 DASHES,
                 re.compile(r"^\s+\d+\.\d%\s+\d+\.\d%\s+\d+\.\d%$"))
INSTANCE_HEADING = (re.compile(r"^Internal\s+Switching\s+Leakage\s+Total$"),
                    re.compile(r"^Power\s+Power\s+Power\s+Power \(Watts\)$"))
INSTANCE_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER} (\S+)$")


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(str(error))


def read_notes(path):
    notes = []
    for line in read_lines(path):
        match = NOTE.match(line)
        if match:
            notes.append((int(match.group(1)), match.group(2)))
    if not notes:
        raise CheckError(f"{path} has no bench notes")
    return notes


def find_note(notes, text, path):
    cycles = [cycle for cycle, message in notes if message == text]
    if len(cycles) != 1:
        raise CheckError(f"{path}: expected one note '{text}', found {len(cycles)}")
    return cycles[0]


def bench_window(run, path, limit):
    if run not in WINDOWS:
        raise CheckError(f"no window is defined for the run {run}")
    start_text, end_text, skip = WINDOWS[run]
    notes = read_notes(path)
    start = find_note(notes, start_text, path)
    if end_text:
        end = find_note(notes, end_text, path)
    else:
        progress = [cycle for cycle, message in notes if cycle > start and PROGRESS.search(message)]
        if not progress:
            raise CheckError(f"{path}: no progress note after '{start_text}'")
        end = progress[-1]
    start += skip
    if limit:
        end = min(end, start + limit)
    if end - start < 100:
        raise CheckError(f"{path}: the window of {run} is only {end - start} cycles long")
    return start, end


def command_window(args):
    start, end = bench_window(args.run, args.log, args.limit)
    print(f"+window_from={start} +window_to={end}")


def command_notes(args):
    # The window rests on the bench's notes, so its notes must fall in the same cycles in the
    # netlist run. Other notes carry flit counts, which match only for a netlist of the same RTL.
    lines = read_lines(args.log)
    windows = [WINDOW_LINE.match(line) for line in lines if WINDOW_LINE.match(line)]
    if len(windows) != 1:
        raise CheckError(f"{args.log} does not state its activity window")
    stopped = "power_main: stopped at the end of the window" in lines
    if not stopped and "BENCH PASS" not in lines:
        raise CheckError(f"{args.log} does not end with BENCH PASS")
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    if errors:
        raise CheckError(f"{args.log} reports bench errors: {errors[0]}")
    window = bench_window(args.run, args.reference, 0)
    gate_start, gate_end = bench_window(args.run, args.log, 0) if not stopped else (None, None)
    gate_notes = read_notes(args.log)
    start_text = WINDOWS[args.run][0]
    if find_note(gate_notes, start_text, args.log) != find_note(read_notes(args.reference), start_text, args.reference):
        raise CheckError(f"{args.log} notes '{start_text}' in another cycle than the RTL run")
    if gate_end is not None and (gate_start, gate_end) != window:
        raise CheckError(f"{args.log} gives the window {gate_start} to {gate_end}, the RTL run {window[0]} to {window[1]}")
    last = int(windows[0].group(2))
    reference = [note for note in read_notes(args.reference) if note[0] <= last]
    same = sum(1 for note in reference if note in gate_notes)
    print(f"power_check: the netlist run keeps the window of the RTL run; {same} of {len(reference)} notes "
          f"up to cycle {last} match it exactly")


def command_queue(args):
    lines = read_lines(args.log)
    released = [int(m.group(1)) for m in map(RELEASE.match, lines) if m]
    if len(released) != 1:
        raise CheckError(f"{args.log}: expected one reset release line, found {len(released)}")
    if "BENCH PASS" not in lines:
        raise CheckError(f"{args.log} does not end with BENCH PASS")
    start = released[0]
    end = find_note(read_notes(args.log), WINDOWS["idle"][1], args.log)
    busy = {int(m.group(1)) for m in map(BUSY.match, lines) if m}
    busy_idle = sorted(cycle for cycle in busy if start <= cycle < end)
    cycles = end - start
    if cycles < 1000:
        raise CheckError(f"{args.log}: only {cycles} idle cycles")
    share = len(busy_idle) / cycles
    verdict = "pass" if share < QUEUE_IDLE_LIMIT else "FAIL"
    print("Injection queue macros in the idle run")
    print(f"  idle cycles        {cycles} (cycles {start} to {end - 1})")
    print(f"  busy cycles        {len(busy_idle)}")
    print(f"  share              {100 * share:.3f}%   target < {100 * QUEUE_IDLE_LIMIT:.0f}%   {verdict}")
    if busy_idle:
        print(f"  first busy cycles  {' '.join(str(cycle) for cycle in busy_idle[:10])}")
    if share >= QUEUE_IDLE_LIMIT:
        raise CheckError("the queue macros are enabled in too many idle cycles")


def read_annotation(path):
    counts = {}
    for number, line in enumerate(read_lines(path), start=1):
        if not line.strip():
            continue
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if not match:
            raise CheckError(f"{path} line {number} can't be read: {line.strip()!r}")
        counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts or "unannotated" not in counts:
        raise CheckError(f"{path} has no saif or unannotated count")
    return counts


def read_instance_report(path):
    # Every line must be the tool's heading or an instance row, so that a cut or garbled
    # report can't pass for a short one.
    rows = []
    lines = read_lines(path)
    heading = [line.strip() for line in lines[:3]]
    if len(heading) < 3 or not INSTANCE_HEADING[0].match(heading[0]) or not INSTANCE_HEADING[1].match(heading[1]) \
            or not DASHES.match(heading[2]):
        raise CheckError(f"{path} does not begin with the heading of an instance report")
    for number, line in enumerate(lines[3:], start=4):
        if not line.strip():
            continue
        match = INSTANCE_ROW.match(line)
        if not match:
            raise CheckError(f"{path} line {number} can't be read: {line.strip()!r}")
        rows.append((match.group(5), [float(match.group(column)) for column in range(1, 5)]))
    if not rows:
        raise CheckError(f"{path} lists no instance")
    return rows


def read_groups(path):
    # rows of the group table: name, internal, switching, leakage, total, share
    groups = {}
    lines = read_lines(path)
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in GROUPS:
            match = GROUP_ROW.match(line)
            if not match or fields[0] in groups:
                raise CheckError(f"{path}: can't read the {fields[0]} row")
            groups[fields[0]] = dict(zip(COLUMNS, (float(match.group(column)) for column in range(2, 6))))
        elif not any(pattern.match(line) for pattern in GROUP_HEADING):
            raise CheckError(f"{path} line {number} can't be read: {line.strip()!r}")
    if not any(GROUP_HEADING[0].match(line) for line in lines):
        raise CheckError(f"{path} has no heading of a group report")
    for group in GROUPS:
        if group not in groups:
            raise CheckError(f"{path} has no {group} group")
    for column in COLUMNS:
        listed = sum(groups[group][column] for group in GROUPS[:-1])
        if abs(listed - groups["Total"][column]) > SUM_TOLERANCE * abs(groups["Total"]["total"]):
            raise CheckError(f"{path}: the groups add up to {listed:.6e} W of {column} power, "
                             f"the Total row gives {groups['Total'][column]:.6e} W")
    return groups


def read_group_list(path):
    groups = {}
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in GROUPS[:-1] + ("None",):
            raise CheckError(f"{path} line {number} can't be read: {line.strip()!r}")
        if plain(fields[0]) in groups:
            raise CheckError(f"{path} lists {fields[0]} twice")
        groups[plain(fields[0])] = fields[1]
    if not groups:
        raise CheckError(f"{path} lists no instance")
    return groups


def plain(name):
    return name.replace("\\", "")


def level_of(name):
    # The top's own cells have flat names, and a tile's cells follow its instance and a slash.
    parts = re.split(r"(?<!\\)/", name, maxsplit=1)
    return plain(parts[0]) if len(parts) == 2 else "top"


def read_breakdown(out, run, groups):
    # add up the instance report by level and group, and hold it to the group report
    report = f"{out}/{run}.instances.rpt"
    membership = read_group_list(f"{out}/{run}.groups.tsv")
    rows = read_instance_report(report)
    if len(rows) != len(membership):
        raise CheckError(f"{report} lists {len(rows)} instances, the group list {len(membership)}")
    levels = {}
    for name, values in rows:
        group = membership.get(plain(name))
        if group is None:
            raise CheckError(f"{name} of {report} is missing from the group list")
        if group == "None":
            if values[3] != 0.0:
                raise CheckError(f"{name} has power but no Liberty cell")
            continue
        sums = levels.setdefault(level_of(name), {}).setdefault(group, [0.0] * 4)
        for column in range(4):
            sums[column] += values[column]
    tiles = [level for level in levels if level != "top"]
    if "top" not in levels or len(tiles) != TILE_COUNT:
        raise CheckError(f"{report} gives the top and {len(tiles)} tiles, the top and {TILE_COUNT} expected")
    for group in GROUPS[:-1]:
        for index, column in enumerate(COLUMNS):
            listed = sum(level.get(group, [0.0] * 4)[index] for level in levels.values())
            if abs(listed - groups[group][column]) > SUM_TOLERANCE * groups["Total"]["total"]:
                raise CheckError(f"the instances of the {group} group add up to {listed:.6e} W of {column} "
                                 f"power in {report}, the group report gives {groups[group][column]:.6e} W")

    # one row a level: dynamic power of three groups, the cells' leakage and the register files
    table = {}
    for level in ["top"] + sorted(tiles):
        sums = levels[level]
        part = {name: sums.get(group, [0.0] * 4) for name, group in
                (("clock", "Clock"), ("registers", "Sequential"), ("combinational", "Combinational"))}
        row = {name: values[0] + values[1] for name, values in part.items()}
        row["leakage"] = sum(values[2] for values in part.values())
        row["cells"] = sum(values[3] for values in part.values())
        row["register_files"] = sums.get("Macro", [0.0] * 4)[3]
        row["total"] = row["cells"] + row["register_files"]
        table[level] = row
    table["all tiles"] = {key: sum(table[tile][key] for tile in tiles) for key in BREAKDOWN}
    table["router"] = {key: table["top"][key] + table["all tiles"][key] for key in BREAKDOWN}
    return table


def read_window(log):
    lines = [WINDOW_LINE.match(line) for line in read_lines(log)]
    windows = [match for match in lines if match]
    if len(windows) != 1:
        raise CheckError(f"{log} states {len(windows)} activity windows, 1 expected")
    return int(windows[0].group(1)), int(windows[0].group(2))


def read_run(out, gate, run):
    groups = read_groups(f"{out}/{run}.power.rpt")
    macros = read_instance_report(f"{out}/{run}.macros.rpt")
    if len(macros) != 5:
        raise CheckError(f"macro report of {run} lists {len(macros)} macros, 5 expected")
    counts = read_annotation(f"{out}/{run}.annotation.rpt")
    total = groups["Total"]
    macro = [sum(values[column] for _, values in macros) for column in range(4)]
    figures = {
        "total": total["total"],
        "internal": total["internal"],
        "switching": total["switching"],
        "leakage": total["leakage"],
        "clock": groups["Clock"]["total"],
        "macros": macro[3],
        "cells": total["total"] - macro[3],
        "cells_internal": total["internal"] - macro[0],
        "cells_switching": total["switching"] - macro[1],
        "cells_leakage": total["leakage"] - macro[2],
        "annotated": counts["saif"] / sum(counts.values()),
        "pins": sum(counts.values()),
        "macro_rows": macros,
        "breakdown": read_breakdown(out, run, groups),
        "window": read_window(f"{gate}/{run}.log"),
    }
    if figures["cells"] <= 0:
        raise CheckError(f"standard-cell power of {run} is not positive")
    if abs(figures["breakdown"]["router"]["register_files"] - macro[3]) > SUM_TOLERANCE * total["total"]:
        raise CheckError(f"the Macro group of {run} holds other cells than the five register files")
    return figures


def breakdown_lines(run, figures, setup):
    first, last = figures["window"]
    lines = [f"{run}: {WINDOWS[run][0]}",
             f"  window      cycles {first} to {last} of the netlist run ({last - first} cycles)",
             f"  annotated   {100 * figures['annotated']:.1f}% of {figures['pins']} pins from the simulation"]
    lines += [f"  {line}" for line in setup]
    lines.append(f"  {'level':18} {'clock':>9} {'registers':>9} {'comb.':>9} {'leakage':>9} {'cells':>9} "
                 f"{'reg. files':>10} {'total':>9}")
    for level, row in figures["breakdown"].items():
        lines.append(f"  {level:18} " + " ".join(f"{1e3 * row[key]:9.3f}" for key in BREAKDOWN[:-2]) +
                     f" {1e3 * row['register_files']:9.3f}* {1e3 * row['total']:9.3f}")
    lines.append("  * estimate: the register files' power comes from their typical Liberty view only")
    for name, values in figures["macro_rows"]:
        lines.append(f"    {plain(name):50} {1e3 * values[3]:9.4f} mW (estimate)")
    return lines


def command_power(args):
    gate = args.gate or os.path.join(os.path.dirname(os.path.abspath(args.out)), "gate")
    runs = {run: read_run(args.out, gate, run) for run in ("idle", "partial", "workload")}
    failed = []

    # print the figures of each run in mW
    print("Power at TT (mW)")
    print(f"  {'run':10} {'total':>9} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'clock':>9} {'macros':>9} {'cells':>9} {'annotated':>9}")
    for run, figures in runs.items():
        print(f"  {run:10} " + " ".join(f"{1e3 * figures[key]:9.3f}" for key in
              ("total", "internal", "switching", "leakage", "clock", "macros", "cells")) +
              f" {100 * figures['annotated']:8.1f}%")
        if figures["annotated"] < ANNOTATED_SHARE_LIMIT:
            failed.append(f"{run} has activity on {100 * figures['annotated']:.1f}% of its pins")

    # judge the ratios of standard-cell power
    full = runs["workload"]["cells"]
    ratios = []
    print("Standard-cell power against full load")
    for run, limit in (("idle", IDLE_RATIO_LIMIT), ("partial", PARTIAL_RATIO_LIMIT)):
        ratio = runs[run]["cells"] / full
        verdict = "pass" if ratio <= limit else "FAIL"
        ratios.append(f"  {run:10} {100 * ratio:6.2f}%   target <= {100 * limit:.0f}%   {verdict}")
        print(ratios[-1])
        if ratio > limit:
            failed.append(f"{run} is {100 * ratio:.2f}% of full load")

    # write the breakdown of each run by level and group
    setup = [f"{label:11} {value}" for label, value in
             (("databases", args.databases), ("parasitics", args.parasitics), ("clocks", args.clocks)) if value]
    lines = ["Power at TT by level and group (mW)", ""]
    for run, figures in runs.items():
        lines += breakdown_lines(run, figures, setup) + [""]
    lines += ["Standard-cell power against full load"] + ratios
    for line in lines[2:-3]:
        print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"power_check: breakdown written to {args.report}")

    # write the summary for the documents
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("run,total_mw,internal_mw,switching_mw,leakage_mw,clock_mw,macros_mw,cells_mw,"
                         "annotated_pct,ratio_pct\n")
            for run, figures in runs.items():
                handle.write(f"{run}," + ",".join(f"{1e3 * figures[key]:.4f}" for key in
                             ("total", "internal", "switching", "leakage", "clock", "macros", "cells")) +
                             f",{100 * figures['annotated']:.2f},{100 * figures['cells'] / full:.2f}\n")
    if args.breakdown:
        with open(args.breakdown, "w") as handle:
            handle.write("run,level," + ",".join(f"{key}_mw" for key in BREAKDOWN) + "\n")
            for run, figures in runs.items():
                for level, row in figures["breakdown"].items():
                    handle.write(f"{run},{level}," + ",".join(f"{1e3 * row[key]:.4f}" for key in BREAKDOWN) + "\n")
    if failed:
        raise CheckError("; ".join(failed))


def command_instances(args):
    # write each leaf instance and its power for the IR analysis
    rows = read_instance_report(args.report)
    if not rows:
        raise CheckError(f"{args.report} lists no instance")
    total = read_groups(args.groups)["Total"]["total"]
    listed = sum(values[3] for _, values in rows)
    if abs(listed - total) > 0.01 * total:
        raise CheckError(f"instances add up to {listed:.6e} W, the report's total is {total:.6e} W")
    with open(args.tsv, "w") as handle:
        handle.write("instance\tpower_w\n")
        for name, values in rows:
            handle.write(f"{name}\t{values[3]:.6e}\n")
    print(f"power_check: {len(rows)} instances, {listed:.6e} W, written to {args.tsv}")


def main():
    parser = argparse.ArgumentParser(description="Power and queue activity checks")
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="print a run's activity window from its RTL log")
    window.add_argument("run")
    window.add_argument("log")
    window.add_argument("--limit", type=int, default=0, help="longest window in cycles")
    window.set_defaults(handler=command_window)

    notes = commands.add_parser("notes", help="compare the notes of a netlist run with the RTL run")
    notes.add_argument("run")
    notes.add_argument("log")
    notes.add_argument("reference")
    notes.set_defaults(handler=command_notes)

    queue = commands.add_parser("queue", help="judge the queue macros in the idle run")
    queue.add_argument("log")
    queue.set_defaults(handler=command_queue)

    power = commands.add_parser("power", help="judge the power of the three runs")
    power.add_argument("out", help="folder of the power reports")
    power.add_argument("--summary", help="CSV of the figures")
    power.add_argument("--gate", help="folder of the netlist run logs, next to the reports by default")
    power.add_argument("--report", help="text report of each run by level and group")
    power.add_argument("--breakdown", help="CSV of each run by level and group")
    power.add_argument("--databases", help="databases that the netlists and parasitics come from")
    power.add_argument("--parasitics", help="parasitics of the top and the tile")
    power.add_argument("--clocks", help="ideal or propagated clocks")
    power.set_defaults(handler=command_power)

    instances = commands.add_parser("instances", help="write the power of each instance")
    instances.add_argument("report")
    instances.add_argument("groups", help="group report of the same run")
    instances.add_argument("tsv")
    instances.set_defaults(handler=command_instances)

    args = parser.parse_args()
    try:
        args.handler(args)
    except CheckError as error:
        print(f"power_check: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
