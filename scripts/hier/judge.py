#!/usr/bin/env python3
# Hierarchy check tables

import argparse
import collections
import os
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


class CantRun(Exception):
    pass


class Figures(dict):
    """A session's figures, where a missing one stops the check"""

    def __init__(self, path):
        super().__init__()
        self.path = path
        self.inputs = []

    def __missing__(self, key):
        raise CantRun(f"{self.path} has no figure {key}")


def read_figures(path):
    if not os.path.exists(path):
        raise CantRun(f"missing {path}")
    figures = Figures(path)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            key, _, value = line.partition(" ")
            if not key or not value:
                raise CantRun(f"can't read line {number} of {path}: {line}")
            if key == "input":
                figures.inputs.append(value)
            else:
                figures[key] = value
    if figures.get("complete") != "1":
        raise CantRun(f"{path} is incomplete, so its session stopped early")
    return figures


def number(figures, key, path):
    try:
        return float(figures[key])
    except ValueError:
        raise CantRun(f"{path} gives {key} as {figures[key]!r}, not a number")


def read_pending(path):
    pending = {}
    if not path:
        return pending
    if not os.path.exists(path):
        raise CantRun(f"missing pending list {path}")
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^(hier_\S+)\s+(.*)$", line)
            if match:
                pending[match.group(1)] = match.group(2)
    return pending


class Table:
    """One check's table, with the pending list applied"""

    def __init__(self, title, pending):
        self.title = title
        self.pending = pending
        self.rows = []
        self.inputs = []
        self.failed = 0
        self.open = 0

    def key(self, label):
        return "hier_" + re.sub(r"[^a-z0-9]+", "_", label.lower()).strip("_")

    def add(self, label, value, target="", ok=None):
        key = self.key(label)
        if ok is None:
            verdict = ""
        else:
            verdict = "PASS" if ok else "FAIL"
            if key in self.pending:
                if ok:
                    verdict = "FAIL"
                    value = f"{value} (listed as {key} in the pending list, but it passes)"
                else:
                    verdict = "OPEN"
                    value = f"{value} (pending: {self.pending[key]})"
        if verdict == "FAIL":
            self.failed += 1
        elif verdict == "OPEN":
            self.open += 1
        self.rows.append((label, value, target, verdict))

    def cant_run(self, message):
        self.rows.append(("check", message, "", "FAIL"))
        self.failed += 1

    def print(self):
        print(self.title)
        for path in self.inputs:
            print(f"  read {path}")
        header = ("figure", "value", "target", "verdict")
        widths = [max(len(row[column]) for row in self.rows + [header]) for column in range(3)]
        for row in [header] + self.rows:
            print("  " + "  ".join(row[column].ljust(widths[column]) for column in range(3))
                  + "  " + row[3])
        print()


def ps(value):
    return f"{value:.1f} ps"


def parasitics_note(method):
    notes = {"extract": "parasitics extracted from the routed databases",
             "placement": "parasitics estimated from placement, so every figure is an estimate",
             "given": "parasitics read from the given files"}
    if method not in notes:
        raise CantRun(f"unknown parasitics {method}")
    return notes[method]


def print_paths(path, kinds, count):
    if not os.path.exists(path):
        raise CantRun(f"missing {path}")
    rows = collections.defaultdict(list)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise CantRun(f"can't read line {number} of {path}")
            rows[fields[0]].append(fields[1:])
    for kind, title in kinds:
        print(f"  {title}")
        if not rows[kind]:
            print("    none")
        for slack, start, end, route in rows[kind][:count]:
            crossing = "crosses" if " > " in route else "inside"
            print(f"    {float(slack):9.1f} ps  {crossing:7}  {start} -> {end}  ({route})")
    print()


def timing(arguments, pending):
    try:
        note = parasitics_note(arguments.parasitics)
    except CantRun as error:
        print(f"FAIL {error}")
        sys.exit(1)
    table = Table(f"flat timing ({note})", pending)
    paths = []
    try:
        for corner, directory in (("slow", arguments.slow), ("fast", arguments.fast)):
            path = os.path.join(directory, "figures.txt")
            figures = read_figures(path)
            tag = CORNERS[corner]
            if figures.get("corner") != corner:
                raise CantRun(f"{path} is for the {figures.get('corner')} corner, not {corner}")
            if corner == "slow":
                table.inputs = figures.inputs
                table.add("tile instances", figures["tiles"])
                table.add("leaf cells", figures["leaf_cells"])
            bare = number(figures, "unannotated_loaded_drivers", path)
            sample = figures.get("unannotated_loaded_sample", "")
            table.add(f"loaded drivers without parasitics at {tag}",
                      f"{bare:.0f} {sample}".strip(), "0", bare == 0)

            # judge setup at the slow corner and hold at both
            checks = [("hold", "min")] if corner == "fast" else [("setup", "max"), ("hold", "min")]
            if corner == "fast":
                table.add(f"setup WNS at {tag}", f"{ps(number(figures, 'setup_wns_ps', path))} "
                          f"(worst slack {ps(number(figures, 'setup_worst_slack_ps', path))})")
            for check, _ in checks:
                wns = number(figures, f"{check}_wns_ps", path)
                tns = number(figures, f"{check}_tns_ps", path)
                worst = number(figures, f"{check}_worst_slack_ps", path)
                table.add(f"{check} WNS at {tag}", f"{ps(wns)} (worst slack {ps(worst)})", ">= 0 ps", wns >= 0)
                table.add(f"{check} TNS at {tag}", ps(tns), "0 ps", tns >= 0)
                violations = number(figures, f"{check}_violations", path)
                listed = number(figures, f"{check}_violations_listed", path)
                crossing = number(figures, f"{check}_violations_crossing", path)
                table.add(f"{check} violating endpoints at {tag}",
                          f"{violations:.0f}, {crossing:.0f} of the worst {listed:.0f} across a tile boundary")
                table.add(f"{check} worst path through a tile pin at {tag}",
                          ps(number(figures, f"{check}_crossing_slack_ps", path)))
                if f"{check}_tile_to_tile_slack_ps" in figures:
                    table.add(f"{check} worst path from tile to tile at {tag}",
                              ps(number(figures, f"{check}_tile_to_tile_slack_ps", path)))
            paths.append((os.path.join(directory, "paths.tsv"), corner, checks))
    except CantRun as error:
        table.cant_run(str(error))
    table.print()

    # list the worst paths
    for path, corner, checks in paths:
        tag = CORNERS[corner]
        kinds = []
        for check, _ in checks:
            kinds.append((check, f"worst {check} paths at {tag}"))
            kinds.append((f"{check}-crossing", f"worst {check} path through a tile pin at {tag}"))
            kinds.append((f"{check}-tile-to-tile", f"worst {check} path from tile to tile at {tag}"))
        try:
            print_paths(path, kinds, arguments.paths)
        except CantRun as error:
            table.cant_run(str(error))
            print(f"FAIL {error}")
    return table


def read_arrivals(path):
    if not os.path.exists(path):
        raise CantRun(f"missing {path}")
    arrivals = collections.defaultdict(list)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                clock, partition, kind, pin = fields[:4]
                early, late = float(fields[4]), float(fields[5])
            except (ValueError, IndexError):
                raise CantRun(f"can't read line {number} of {path}")
            arrivals[clock].append((partition, kind, pin, early, late))
    return arrivals


def clock(arguments, pending):
    table = Table("clock tree across the hierarchy (nominal delays, OCV excluded)", pending)
    groups = []
    try:
        for corner, directory in (("slow", arguments.slow), ("fast", arguments.fast)):
            tag = CORNERS[corner]
            path = os.path.join(directory, "figures.txt")
            figures = read_figures(path)
            arrivals = read_arrivals(os.path.join(directory, "arrivals.tsv"))
            table.add(f"clock gates left out of the skew at {tag}",
                      f"{figures['clock_gates']} gates, {figures['clock_gate_pins_cut']} enable and test pins")
            for name in arguments.clocks:
                pins = arrivals.get(name)
                if not pins:
                    raise CantRun(f"no register clock pins of {name} in {directory}")
                if len(pins) != number(figures, f"{name}_registers", path):
                    raise CantRun(f"{directory} lists {len(pins)} {name} pins, not {figures[f'{name}_registers']}")
                latest = max(pins, key=lambda pin: pin[4])
                soonest = min(pins, key=lambda pin: pin[3])
                table.add(f"{name} insertion at {tag}", ps(latest[4]), f"< {arguments.insertion:.0f} ps",
                          latest[4] < arguments.insertion)
                # judge the skew between registers joined by a path
                # A clock without such a pair is judged on its spread over all registers.
                spread = latest[4] - soonest[3]
                for check in ("setup", "hold"):
                    key = f"{name}_{check}_skew_ps"
                    if figures.get(key) == "none":
                        table.add(f"{name} {check} skew at {tag}", f"{ps(spread)} (no pair, so the spread)",
                                  f"<= {arguments.skew:.0f} ps", spread <= arguments.skew)
                        continue
                    skew = number(figures, key, path)
                    table.add(f"{name} {check} skew at {tag}", ps(skew), f"<= {arguments.skew:.0f} ps",
                              skew <= arguments.skew)

                # show the skew that counts the clock gates' enable checks
                # A gate's clock pin sits above the registers it gates by design, so this
                # figure is shown beside the judged one and not judged.
                for check in ("setup", "hold"):
                    key = f"{name}_{check}_skew_with_gates_ps"
                    value = "none" if figures[key] == "none" else ps(number(figures, key, path))
                    table.add(f"{name} {check} skew with clock gates at {tag}", value)
                table.add(f"{name} spread over all registers at {tag}", ps(spread))

                # sum up by partition and kind
                by_group = collections.defaultdict(list)
                for partition, kind, pin, early, late in pins:
                    by_group[(partition, kind)].append(late)
                for (partition, kind), lates in sorted(by_group.items()):
                    groups.append((f"{name} at {tag}", partition, kind, len(lates), min(lates), max(lates)))
                groups.append((f"{name} at {tag}", "latest pin", latest[2], 1, latest[4], latest[4]))
                groups.append((f"{name} at {tag}", "soonest pin", soonest[2], 1, soonest[3], soonest[3]))
                for check in ("setup", "hold"):
                    for suffix, label in (("", "pair"), ("_with_gates", "pair with gates")):
                        key = f"{name}_{check}_skew{suffix}_pins"
                        if key in figures:
                            groups.append((f"{name} at {tag}", f"{check} skew {label}", figures[key], 0, 0, 0))
    except CantRun as error:
        table.cant_run(str(error))
    table.print()

    # list the arrivals by partition
    print("  register clock pins by partition (arrival at the rising edge)")
    for clock_name, partition, kind, count, soonest, latest in groups:
        if count == 0:
            print(f"    {clock_name:12} {partition}: {kind}")
        elif count == 1:
            print(f"    {clock_name:12} {partition}: {kind} at {latest:.1f} ps")
        else:
            print(f"    {clock_name:12} {partition:18} {kind:6} {count:6d} pins from {soonest:7.1f} to {latest:7.1f} ps")
    print()
    return table


def shares(arguments, pending):
    table = Table("cell shares, clock gating and outline", pending)
    path = arguments.figures
    try:
        figures = read_figures(path)

        # judge the SLVT share
        for level, label in (("tile", "tile"), ("top", "top's own logic"), ("router", "whole router")):
            cells = number(figures, f"{level}_cells", path)
            slvt = number(figures, f"{level}_slvt", path)
            if cells == 0:
                raise CantRun(f"no standard cells counted for {label}")
            share = 100.0 * slvt / cells
            table.add(f"SLVT share, {label}", f"{share:.1f}% ({slvt:.0f} of {cells:.0f})",
                      f"<= {arguments.slvt:.0f}%", share <= arguments.slvt)

        # judge the gated flops of the whole router
        # Each level keeps its control state on the ungated branch, so its own share is shown
        # beside the router's and not judged.
        for level, label in (("tile", "tile"), ("top", "top's own flops"), ("router", "whole router")):
            flops = number(figures, f"{level}_flops", path)
            gated = number(figures, f"{level}_gated", path)
            if flops == 0:
                raise CantRun(f"no flops counted for {label}")
            share = 100.0 * gated / flops
            value = f"{share:.1f}% ({gated:.0f} of {flops:.0f})"
            if level == "router":
                table.add(f"gated flops, {label}", value, f">= {arguments.gated:.0f}%", share >= arguments.gated)
            else:
                table.add(f"gated flops, {label}", value)

        # judge the tile utilization
        area = number(figures, "tile_cell_area_um2", path)
        core = number(figures, "tile_core_area_um2", path)
        utilization = 100.0 * area / core
        low, high = arguments.utilization
        table.add("tile utilization", f"{utilization:.1f}% ({area:.1f} of {core:.1f} um2)",
                  f"58%, from {low:.0f} to {high:.0f}%", low <= utilization <= high)

        # judge the channels
        channels = number(figures, "channels", path)
        if channels == 0:
            raise CantRun("no channels measured between tiles")
        for key, value in figures.items():
            match = re.match(r"^channel_(\w+)$", key)
            if not match:
                continue
            label = match.group(1).replace("_", " ")
            widths = [float(width) for width in value.split()]
            if not widths:
                raise CantRun(f"no widths for {key}")
            text = ", ".join(f"{width:.2f}" for width in widths) + " um"
            # The limit is on channels between tiles. The edge margins are shown, and the
            # east one holds the column that keeps the tiles clear of the fuse keep-out.
            if label != "between tiles":
                table.add(f"margin {label}", text, "shown only", min(widths) >= 0)
                continue
            table.add(f"channel {label}", text, f"<= {arguments.channel:.0f} um",
                      max(widths) <= arguments.channel and min(widths) >= 0)
    except CantRun as error:
        table.cant_run(str(error))
    table.print()
    return table


def main():
    parser = argparse.ArgumentParser(description="Print a hierarchy check's table and judge it")
    parser.add_argument("--pending", default="")
    commands = parser.add_subparsers(dest="check", required=True)
    timing_parser = commands.add_parser("timing")
    clock_parser = commands.add_parser("clock")
    for command in (timing_parser, clock_parser):
        command.add_argument("slow")
        command.add_argument("fast")
    timing_parser.add_argument("--parasitics", default="extract")
    timing_parser.add_argument("--paths", type=int, default=10)
    clock_parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    clock_parser.add_argument("--insertion", type=float, default=595.0)
    clock_parser.add_argument("--skew", type=float, default=100.0)
    shares_parser = commands.add_parser("shares")
    shares_parser.add_argument("figures")
    shares_parser.add_argument("--slvt", type=float, default=35.0)
    shares_parser.add_argument("--gated", type=float, default=92.0)
    shares_parser.add_argument("--utilization", type=float, nargs=2, default=[55.0, 62.0])
    shares_parser.add_argument("--channel", type=float, default=12.0)
    arguments = parser.parse_args()

    try:
        pending = read_pending(arguments.pending)
    except CantRun as error:
        print(f"FAIL {error}")
        return 1
    table = {"timing": timing, "clock": clock, "shares": shares}[arguments.check](arguments, pending)
    print(f"{table.failed} failed, {table.open} open")
    return 1 if table.failed else 0


if __name__ == "__main__":
    sys.exit(main())
