#!/usr/bin/env python3
"""Static IR drop of the top and the tile"""

import argparse
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import numpy as np

import irmap

HERE = os.path.dirname(os.path.abspath(__file__))

# register file power at one access per cycle, an estimate
REGISTER_FILE_WATTS = {"fakeregfile_64x64": 3e-3, "fakeregfile_128x64": 4e-3}
REGISTER_FILE_PORTS = 2

# limits in % of the supply: the shares hold at full load and scale with the load
TOP_SHARE = 1.9
TILE_SHARE = 0.5
LIMIT_AT_SCALE = 3.0

BUMP_SIZE = 16.0
FEED_SIZE = 0.3


class CannotRun(Exception):
    pass


def say(text):
    print(f"ir: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def run_openroad(script, environment, log, threads):
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script]
    say(f"running {os.path.basename(script)}, log in {log}")
    merged = dict(os.environ)
    merged.update({key: str(value) for key, value in environment.items()})
    with open(log, "w") as file:
        status = subprocess.run(command, env=merged, stdout=file, stderr=subprocess.STDOUT).returncode
    with open(log) as file:
        text = file.read()
    for line in text.splitlines():
        if line.startswith("IR"):
            print(f"    {line}", flush=True)
    faults = [line[len("IR FAIL: "):] for line in text.splitlines() if line.startswith("IR FAIL: ")]
    return status, text, faults


def read_table(path, what):
    """Read a name and a number a line, split by a tab, a comma or spaces.

    A first line whose second field is not a number is a header."""
    table = {}
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if "\t" in text:
            fields = [field.strip() for field in text.split("\t") if field.strip()]
        elif "," in text:
            fields = [field.strip() for field in text.split(",") if field.strip()]
        else:
            fields = text.split()
        if len(fields) != 2:
            raise CannotRun(f"{path} line {number}: {what} needs two fields, found \"{line}\"")
        try:
            value = float(fields[1])
        except ValueError:
            if table:
                raise CannotRun(f"{path} line {number}: \"{fields[1]}\" is not a number")
            continue
        if not value >= 0:
            raise CannotRun(f"{path} line {number}: {what} {fields[1]} is not a positive number")
        name = plain(fields[0])
        table[name] = table.get(name, 0.0) + value
    if not table:
        raise CannotRun(f"{path} holds no {what}")
    return table


def read_instances(path):
    """Read the instance list that prepare.tcl writes, keyed by the name without escapes.

    Returns the die, the placed instances and the names of those not placed."""
    die = None
    instances = {}
    unplaced = set()
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise CannotRun(f"{path}: can't read \"{line.strip()}\"")
            if fields[0] == "die":
                die = tuple(float(value) for value in fields[3:7])
            elif fields[7] == "1":
                name, master, kind = fields[:3]
                instances[plain(name)] = (name, master, kind, tuple(float(value) for value in fields[3:7]))
            else:
                unplaced.add(plain(fields[0]))
    if die is None or not instances:
        raise CannotRun(f"{path} lists no die or no placed instance")
    return die, instances, unplaced


def leave_out_unplaced(power, unplaced, where, failures):
    """Drop the power of instances that are not placed, which can't reach the grid"""
    names = [name for name in power if name in unplaced]
    if names:
        lost = sum(power.pop(name) for name in names)
        failures.append(f"{len(names)} instances of {where} with {lost * 1e3:.3f} mW are not placed and are "
                        "left out")


def default_power(args, top_instances):
    """Write instance power at default activity, for use until the full-load file exists"""
    folder = os.path.join(args.out, "power")
    os.makedirs(folder, exist_ok=True)
    merged = os.path.join(folder, "default_instances.tsv")
    inputs = [args.top_db, args.tile_db, args.top_sdc, args.tile_sdc]
    if os.path.exists(merged) and all(os.path.getmtime(merged) > os.path.getmtime(path) for path in inputs):
        say(f"reusing {merged}")
        return merged
    tables = {}
    for level, database, sdc in (("top", args.top_db, args.top_sdc), ("tile", args.tile_db, args.tile_sdc)):
        target = os.path.join(folder, f"default_{level}.tsv")
        log = os.path.join(folder, f"default_{level}.log")
        status, _, _ = run_openroad(os.path.join(HERE, "default_power.tcl"),
                                    {"IR_DB": database, "IR_SDC": sdc, "IR_POWER_OUT": target}, log, args.threads)
        if status != 0 or not os.path.exists(target):
            raise CannotRun(f"default-activity power of {database} failed, see {log}")
        tables[level] = read_table(target, "power")

    # put a copy of the tile's instances under every tile of the top
    tiles = [name for name, (raw, master, kind, box) in top_instances.items() if master == args.tile_master]
    with open(merged, "w") as file:
        file.write("instance\tpower_w\n")
        for name, watts in tables["top"].items():
            if name not in tiles:
                file.write(f"{name}\t{watts:.6e}\n")
        for tile in tiles:
            for name, watts in tables["tile"].items():
                file.write(f"{tile}/{name}\t{watts:.6e}\n")
    return merged


def split_power(power, top_instances, tile_master):
    """Sort the power file's lines into the top's own instances and each tile's"""
    tiles = {name for name, (raw, master, kind, box) in top_instances.items() if master == tile_master}
    dotted = {name.replace("/", "."): name for name in top_instances}
    top = {}
    inside = {tile: {} for tile in tiles}
    tile_totals = {}
    unmatched = {}
    for name, watts in power.items():
        head, _, rest = name.partition("/")
        if rest and head in tiles:
            inside[head][rest] = watts
        elif name in tiles:
            tile_totals[name] = watts
        elif name in top_instances:
            top[name] = watts
        elif name.replace("/", ".") in dotted:
            top[dotted[name.replace("/", ".")]] = watts
        else:
            unmatched[name] = watts
    return top, inside, tile_totals, unmatched


def check_unmatched(unmatched, total, where, notes):
    if not unmatched:
        return
    lost = sum(unmatched.values())
    examples = ", ".join(sorted(unmatched)[:4])
    text = (f"{len(unmatched)} names of the power file ({lost * 1e3:.4f} mW) match nothing in {where}, "
            f"for example {examples}")
    if lost > 0.01 * total:
        raise CannotRun(text)
    notes.append(text)


def access_rates(path, register_files, failures):
    # A read and a write in one cycle are two accesses, so a rate runs from 0 to the two ports.
    if not os.path.exists(path):
        failures.append(f"{path} is missing, so every register file is taken at {REGISTER_FILE_PORTS} accesses "
                        "per cycle, its most")
        return {name: (float(REGISTER_FILE_PORTS), "assumed") for name in register_files}
    table = read_table(path, "access rate")
    rates = {}
    for name in register_files:
        keys = [key for key in table
                if name == key.replace("/", ".") or name.startswith(key.replace("/", ".") + ".")]
        if len(keys) != 1:
            raise CannotRun(f"{path} gives {len(keys)} access rates for {name}, 1 expected")
        if table[keys[0]] > REGISTER_FILE_PORTS:
            raise CannotRun(f"{path} gives {name} {table[keys[0]]} accesses per cycle, more than its "
                            f"{REGISTER_FILE_PORTS} ports")
        rates[name] = (table[keys[0]], "measured")
    return rates


def write_power(path, powers, instances):
    with open(path, "w") as file:
        for name, watts in sorted(powers.items()):
            file.write(f"{instances[name][0]}\t{watts:.6e}\n")


def parse_reports(text, nets, log):
    """Read the report section that the analysis prints for each net"""
    sections = {}
    for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", text, re.S):
        fields = {}
        for line in block.splitlines():
            key, _, value = line.partition(":")
            fields[key.strip()] = value.strip()
        if "Net" not in fields:
            raise CannotRun(f"{log}: an IR report section names no net")
        sections[fields["Net"]] = fields
    results = {}
    for net in nets:
        if net not in sections:
            raise CannotRun(f"{log}: the IR report section of {net} is absent")
        values = {}
        for key in ("Total power", "Supply voltage", "Worstcase IR drop"):
            match = re.match(r"^([-0-9.eE+]+) [WV]$", sections[net].get(key, ""))
            if not match:
                raise CannotRun(f"{log}: can't read \"{key}\" of {net}: \"{sections[net].get(key)}\"")
            values[key] = float(match.group(1))
        results[net] = values
    return results


def read_voltages(path, net, supply):
    """Read each instance pin's drop in mV from the analysis's voltage file"""
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    names = []
    data = []
    with open(path) as file:
        header = file.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise CannotRun(f"{path}: unexpected header \"{header}\"")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                raise CannotRun(f"{path} line {number}: can't read \"{line.strip()}\"")
            drop = supply - voltage if net == "VDD" else voltage
            names.append(fields[0])
            data.append((x, y, drop * 1e3))
    if not data:
        raise CannotRun(f"{path} holds no pins")
    return names, np.array(data)


def read_sources(path):
    points = []
    with open(path) as file:
        for line in file:
            if line.strip():
                points.append(tuple(float(value) for value in line.split(",")[:2]))
    return points


def analyze(args, failures, notes, report):
    for path in (args.top_db, args.tile_db):
        if not os.path.exists(path):
            raise CannotRun(f"{path} is missing")
    top_dir = os.path.join(args.out, "top")
    tile_dir = os.path.join(args.out, "tile")
    for folder in (top_dir, tile_dir):
        os.makedirs(folder, exist_ok=True)
    report.append(f"top database: {args.top_db}")
    report.append(f"tile database: {args.tile_db}")

    # list the instances and find the bumps and the tile's feed points
    environment = {"IR_DB": args.top_db, "IR_OUT": top_dir, "IR_SUPPLY": args.supply, "IR_BUMPS": 1,
                   "IR_BUMP_SIZE": BUMP_SIZE, "IR_TILE_INST": args.tile_inst, "IR_FEED_SIZE": FEED_SIZE}
    log = os.path.join(top_dir, "prepare.log")
    status, text, faults = run_openroad(os.path.join(HERE, "prepare.tcl"), environment, log, args.threads)
    if status != 0:
        raise CannotRun(f"the top's instances and sources could not be found, see {log}")
    failures.extend(f"top: {fault}" for fault in faults)
    report.extend(line[len("IR: "):] for line in text.splitlines() if re.match(r"IR: (\d+ V|the bump site)", line))
    top_die, top_instances, top_unplaced = read_instances(os.path.join(top_dir, "instances.tsv"))
    log = os.path.join(tile_dir, "prepare.log")
    status, _, _ = run_openroad(os.path.join(HERE, "prepare.tcl"),
                                {"IR_DB": args.tile_db, "IR_OUT": tile_dir, "IR_SUPPLY": args.supply},
                                log, args.threads)
    if status != 0:
        raise CannotRun(f"the tile's instances could not be listed, see {log}")
    tile_die, tile_instances, tile_unplaced = read_instances(os.path.join(tile_dir, "instances.tsv"))

    # read the full-load power
    power_file = args.power
    default_activity = not os.path.exists(power_file)
    if default_activity:
        failures.append(f"{power_file} is missing, so default activity stands in for the full load "
                        "and no figure here is a sign-off figure")
        power_file = default_power(args, top_instances)
    say(f"reading instance power from {power_file}")
    report.append(f"instance power: {power_file}{' (default activity)' if default_activity else ''}")
    power = read_table(power_file, "power")
    total_in_file = sum(power.values())
    say(f"{len(power)} instances, {total_in_file * 1e3:.3f} mW at full load")
    leave_out_unplaced(power, top_unplaced, args.top_db, failures)
    top_power, inside, tile_totals, unmatched = split_power(power, top_instances, args.tile_master)
    check_unmatched(unmatched, total_in_file, args.top_db, notes)

    # replace the register files by their estimates
    register_files = {name: master for name, (raw, master, kind, box) in top_instances.items()
                      if master in REGISTER_FILE_WATTS}
    rates = access_rates(args.access, register_files, failures)
    estimates = {}
    for name, master in sorted(register_files.items()):
        rate, origin = rates[name]
        estimates[name] = REGISTER_FILE_WATTS[master] * rate
        replaced = top_power.pop(name, 0.0)
        line = (f"{name}: {rate:.3f} accesses per cycle ({origin}), {estimates[name] * 1e3:.3f} mW (estimate) "
                f"in place of {replaced * 1e3:.4f} mW")
        say(line)
        report.append(line)

    # add up each tile
    tile_power = {}
    for tile in sorted(inside):
        if inside[tile]:
            tile_power[tile] = sum(inside[tile].values())
            if tile_totals.get(tile, 0.0) > 0.0:
                notes.append(f"{tile} has a line of its own besides its instances, which is left out")
        elif tile in tile_totals:
            tile_power[tile] = tile_totals[tile]
        else:
            raise CannotRun(f"the power file gives no power for {tile}")
        line = f"{tile}: {tile_power[tile] * 1e3:.3f} mW at full load"
        say(line)
        report.append(line)
    if args.tile_inst not in tile_power:
        raise CannotRun(f"{args.tile_inst} is not a tile of the top")

    # scale the top to the analysis load
    top_table = {name: watts * args.scale for name, watts in top_power.items()}
    for name, watts in list(estimates.items()) + list(tile_power.items()):
        top_table[name] = watts * args.scale
    top_total = sum(top_table.values())
    write_power(os.path.join(top_dir, "power.tsv"), top_table, top_instances)
    line = (f"top at {args.scale} times full load: {top_total * 1e3:.3f} mW, of which "
            f"{sum(estimates.values()) * args.scale * 1e3:.3f} mW in register files (estimate)")
    say(line)
    report.append(line)

    # scale the tile to the analysis load
    tile_table = {}
    if inside[args.tile_inst]:
        leave_out_unplaced(inside[args.tile_inst], tile_unplaced, args.tile_db, failures)
        tile_unmatched = {}
        for name, watts in inside[args.tile_inst].items():
            if name in tile_instances:
                tile_table[name] = watts * args.scale
            else:
                tile_unmatched[name] = watts
        check_unmatched(tile_unmatched, tile_power[args.tile_inst], args.tile_db, notes)
    else:
        cells = {name: (box[2] - box[0]) * (box[3] - box[1])
                 for name, (raw, master, kind, box) in tile_instances.items() if kind == "CORE"}
        area = sum(cells.values())
        for name, cell_area in cells.items():
            tile_table[name] = tile_power[args.tile_inst] * args.scale * cell_area / area
        notes.append(f"the power file gives {args.tile_inst} as one figure, which is spread over its cells by area")
    tile_total = sum(tile_table.values())
    write_power(os.path.join(tile_dir, "power.tsv"), tile_table, tile_instances)
    line = f"{args.tile_inst} at {args.scale} times full load: {tile_total * 1e3:.3f} mW"
    say(line)
    report.append(line)

    # solve both levels
    sources = {net: os.path.join(top_dir, f"bumps_{net}.csv") for net in args.nets}
    for net, path in args.sources:
        if net not in sources:
            raise CannotRun(f"--sources names {net}, which is not analyzed")
        sources[net] = os.path.abspath(path)
        report.append(f"{net} sources of the top: {path}")
    levels = []
    if "top" in args.levels:
        levels.append(("top", "tunja_rtr", args.top_db, top_dir, top_total, sources))
    if "tile" in args.levels:
        feeds = {net: os.path.join(top_dir, f"feed_{net}.csv") for net in args.nets}
        levels.append(("tile", args.tile_inst, args.tile_db, tile_dir, tile_total, feeds))
    results = {}
    for level, label, database, folder, total, level_sources in levels:
        environment = {"IR_DB": database, "IR_OUT": folder, "IR_SUPPLY": args.supply,
                       "IR_UNITS": os.path.join(HERE, "units.lib"), "IR_POWER": os.path.join(folder, "power.tsv"),
                       "IR_NETS": " ".join(args.nets)}
        for net in args.nets:
            environment[f"IR_SOURCES_{net}"] = os.path.abspath(level_sources[net])
            stale = os.path.join(folder, f"voltage_{net}.csv")
            if os.path.exists(stale):
                os.remove(stale)
        log = os.path.join(folder, "analyze.log")
        status, text, faults = run_openroad(os.path.join(HERE, "analyze.tcl"), environment, log, args.threads)
        failures.extend(f"{level}: {fault}" for fault in faults)
        if status != 0:
            shapes = sum("PSM-0038" in line for line in text.splitlines())
            loose = [line.split()[4] for line in text.splitlines() if "PSM-0039" in line]
            detail = f", {shapes} unconnected shapes" if shapes else ""
            if loose:
                detail += f", unconnected {', '.join(loose[:4])}"
            failures.append(f"{level} analysis failed{detail}, see {log}")
            continue
        reports = parse_reports(text, args.nets, log)
        for net in args.nets:
            solved = reports[net]["Total power"]
            if abs(solved - total) > 0.005 * total:
                failures.append(f"{level} {net}: only {solved * 1e3:.3f} of {total * 1e3:.3f} mW reached the grid")
            results[(level, net)] = reports[net]["Worstcase IR drop"] * 1e3

    # draw the maps
    maps = []
    for level, label, database, folder, total, level_sources in levels:
        die, instances = (top_die, top_instances) if level == "top" else (tile_die, tile_instances)
        for net in args.nets:
            if (level, net) not in results:
                continue
            names, points = read_voltages(os.path.join(folder, f"voltage_{net}.csv"), net, args.supply)
            blocks = []
            for name, drop in zip(names, points[:, 2]):
                raw, master, kind, box = instances.get(plain(name), (None, None, None, None))
                if kind == "BLOCK":
                    blocks.append((box, drop))
                if master == args.tile_master:
                    report.append(f"{net} drop at the pins of {plain(name)}: {drop:.2f} mV")
            share = TOP_SHARE if level == "top" else TILE_SHARE
            limit = share * args.scale / 100 * args.supply * 1e3
            drop = results[(level, net)]
            titles = [f"{label} {net} drop at {args.scale} x full load",
                      f"worst {drop:.2f} mV, {drop / args.supply / 10:.2f} % of {args.supply} V at TT"]
            if level == "top":
                titles.append("estimate: register file power from fixed figures")
            else:
                titles.append("in the tile's own coordinates, fed at its M6 pins")
            if default_activity:
                titles.append("default activity stands in for the full load")
            markers = read_sources(level_sources[net]) if level == "top" else []
            path = os.path.join(args.out, f"{'tunja_rtr' if level == 'top' else 'port_tile'}_{net}.png")
            irmap.draw_map(path, die, points, blocks, markers, limit, titles,
                           {"Title": titles[0], "Description": ", ".join(titles[1:])})
            say(f"map {path}")
            maps.append(path)

    # judge each rail
    table = [f"{'rail':5} {'level':28} {'drop mV':>8} {'% of supply':>12} {'limit %':>8}  result"]
    figures = {"scale": args.scale, "supply_v": args.supply, "default_activity": default_activity, "rails": {}}
    for net in args.nets:
        rows = []
        if ("top", net) in results:
            rows.append(("top", "tunja_rtr (top) *", results[("top", net)], TOP_SHARE * args.scale))
        if ("tile", net) in results:
            rows.append(("tile", f"{args.tile_inst} (own)", results[("tile", net)], TILE_SHARE * args.scale))
        if ("top", net) in results and ("tile", net) in results:
            rows.append(("sum", "top and tile added *", results[("top", net)] + results[("tile", net)],
                         LIMIT_AT_SCALE))
        for key, label, drop, limit in rows:
            share = drop / args.supply / 10
            verdict = "pass" if share <= limit else "FAIL"
            table.append(f"{net:5} {label:28} {drop:8.2f} {share:12.3f} {limit:8.3f}  {verdict}")
            figures["rails"].setdefault(net, {})[key] = {"drop_mv": round(drop, 3), "drop_pct": round(share, 4),
                                                         "limit_pct": limit, "estimate": key != "tile"}
            if verdict == "FAIL":
                failures.append(f"{net} {label}: {drop:.2f} mV is {share:.3f} % of {args.supply} V, "
                                f"over {limit:.3f} %")
        for level in args.levels:
            if (level, net) not in results:
                failures.append(f"{net} {level}: no result")
    table.append(f"* estimate: the register files count {sum(estimates.values()) * 1e3:.1f} mW at full load, "
                 "fixed figures times their accesses per cycle")
    table.append(f"limits at {args.scale} times full load: {LIMIT_AT_SCALE} % in all, and the shares of "
                 f"{TOP_SHARE} % and {TILE_SHARE} % at full load scaled by {args.scale}")
    print()
    for line in table:
        print(line)
    print()
    report.extend([""] + table + [""] + [f"map: {path}" for path in maps])
    with open(os.path.join(args.out, "figures.json"), "w") as file:
        json.dump(figures, file, indent=2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--top-sdc", default="constraints/tunja_rtr.func.sdc")
    parser.add_argument("--tile-sdc", default="constraints/port_tile.func.sdc")
    parser.add_argument("--power", required=True, help="full-load power of each instance, in W")
    parser.add_argument("--access", required=True, help="register file accesses per cycle at full load")
    parser.add_argument("--out", default="build/ir")
    parser.add_argument("--tile-inst", default="u_tile_express_e")
    parser.add_argument("--tile-master", default="port_tile")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], choices=["VDD", "VSS"])
    parser.add_argument("--levels", nargs="+", default=["top", "tile"], choices=["top", "tile"])
    parser.add_argument("--sources", nargs=2, action="append", default=[], metavar=("NET", "FILE"),
                        help="a source file of the top to use in place of its bumps")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    notes = []
    report = []
    try:
        analyze(args, failures, notes, report)
    except CannotRun as error:
        failures.append(f"can't run: {error}")
    for note in notes:
        say(f"note: {note}")
    for failure in failures:
        say(f"FAIL {failure}")
    verdict = f"FAIL, {len(failures)} items" if failures else "PASS"
    summary = os.path.join(args.out, "summary.txt")
    with open(summary, "w") as file:
        lines = report + [f"note: {note}" for note in notes] + [f"FAIL {failure}" for failure in failures]
        file.write("\n".join(lines + [verdict]) + "\n")
    say(f"summary in {summary}")
    say(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
