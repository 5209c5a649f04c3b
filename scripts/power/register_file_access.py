#!/usr/bin/env python3
# Register file accesses in a power run

import argparse
import re
import sys

MACRO_LINE = re.compile(r"^\s*(fakeregfile_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
WINDOW_LINE = re.compile(r"^power_main: activity window from cycle (\d+) to (\d+)$", re.M)
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
INSTANCE_LINE = re.compile(r"^\(INSTANCE (\S+)$")
HEADER_LINE = re.compile(r"^\((SAIFILE|SAIFVERSION .*|DIRECTION .*|PROGRAM_NAME .*|DIVIDER .*)\)?$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE_LINE = re.compile(r"^\(TIMESCALE (\S+)\)$")

# pins of both macros, as in their Liberty and the behavioural models
PORTS = {"read": ("rclk", "ren_in"), "write": ("wclk", "wen_in")}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(str(error))


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_saif(path, scope):
    # Keep the pins of the instances right below the scope, and read the window's length.
    duration = None
    timescale = None
    path_names = []
    blocks = []
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        text = line.strip()
        if not text or HEADER_LINE.match(text):
            continue
        match = DURATION_LINE.match(text)
        if match:
            duration = int(match.group(1))
            continue
        match = TIMESCALE_LINE.match(text)
        if match:
            timescale = match.group(1)
            continue
        match = INSTANCE_LINE.match(text)
        if match:
            path_names.append(plain(match.group(1)))
            blocks.append("instance")
            continue
        if text == "(NET":
            blocks.append("net")
            continue
        if text == ")":
            if blocks and blocks.pop() == "instance":
                path_names.pop()
            continue
        match = NET_LINE.match(text)
        if not match:
            raise CheckError(f"{path} line {number} can't be parsed: {text!r}")
        if len(path_names) == len(scope) + 1 and path_names[:-1] == scope:
            times = [int(value) for value in match.groups()[1:]]
            pins.setdefault(path_names[-1], {})[match.group(1)] = times
    if duration is None or timescale is None:
        raise CheckError(f"{path} has no DURATION or TIMESCALE, so it gives no window")
    if timescale != "1ps":
        raise CheckError(f"{path} is in {timescale}, 1ps expected")
    return duration, pins


def port_accesses(name, pins, port, cycles, period, duration):
    # Count the cycles in which the enable is high, and check them against the gated clock.
    clock, enable = PORTS[port]
    for pin in (clock, enable):
        if pin not in pins:
            raise CheckError(f"{name} has no activity on its pin {pin}")
    for pin in (clock, enable):
        low, high, floating, unknown = pins[pin][:4]
        if low + high + floating + unknown != duration:
            raise CheckError(f"{name}/{pin} covers {low + high + floating + unknown} ps of a {duration} ps window")
        if floating or unknown:
            raise CheckError(f"{name}/{pin} is floating or unknown for {floating + unknown} ps of the window")
    enabled = pins[enable][1] / period
    rises = pins[clock][5] / 2
    if enabled > cycles or rises > cycles + 1:
        raise CheckError(f"{name} shows {max(enabled, rises):.0f} {port}s in {cycles} cycles, "
                         f"more than the one a cycle that its {port} port takes")
    if abs(enabled - rises) > 1:
        raise CheckError(f"{name}/{enable} is high in {enabled:.0f} cycles, but {clock} rises "
                         f"{rises:.0f} times")
    return round(enabled)


def main():
    parser = argparse.ArgumentParser(description="Register file accesses per cycle in a power run")
    parser.add_argument("saif", help="activity of the run's window, as the power analysis reads it")
    parser.add_argument("log", help="log of the netlist run that wrote the activity")
    parser.add_argument("netlist", help="top netlist of the run, naming the macros")
    parser.add_argument("--scope", default="tunja_rtr_tb/dut")
    parser.add_argument("--period", type=int, default=1000, help="clock period in ps")
    parser.add_argument("--out", required=True, help="accesses per cycle of each register file")
    parser.add_argument("--report", required=True, help="reads and writes of each register file")
    args = parser.parse_args()

    try:
        # find the run's window
        windows = WINDOW_LINE.findall(read_text(args.log))
        if len(windows) != 1:
            raise CheckError(f"{args.log} states {len(windows)} activity windows, 1 expected")
        first, last = (int(value) for value in windows[0])
        cycles = last - first
        duration, pins = read_saif(args.saif, args.scope.split("/"))
        if cycles <= 0 or duration != cycles * args.period:
            raise CheckError(f"{args.saif} lasts {duration} ps, but the window of {args.log} is cycles "
                             f"{first} to {last}")
        print(f"register_file_access: window from cycle {first} to {last}, {cycles} cycles")

        # count each macro's reads and writes
        macros = [(kind, plain(name)) for kind, name in MACRO_LINE.findall(read_text(args.netlist))]
        if not macros:
            raise CheckError(f"{args.netlist} instantiates no register file")
        rows = []
        for kind, name in sorted(macros, key=lambda macro: macro[1]):
            if name not in pins:
                raise CheckError(f"{name} ({kind}) of {args.netlist} is not found in {args.saif}")
            reads = port_accesses(name, pins[name], "read", cycles, args.period, duration)
            writes = port_accesses(name, pins[name], "write", cycles, args.period, duration)
            rows.append((name, kind, reads, writes, (reads + writes) / cycles))
    except CheckError as error:
        print(f"register_file_access: FAIL: {error}", file=sys.stderr)
        return 1

    # write the rates for the IR check and the counts behind them
    with open(args.out, "w") as handle:
        handle.write("instance\taccesses_per_cycle\n")
        for name, kind, reads, writes, rate in rows:
            handle.write(f"{name}\t{rate:.6f}\n")
    lines = [f"Register file accesses, cycles {first} to {last} of {args.log} ({cycles} cycles)",
             "A read and a write in one cycle count as two accesses, one on each port.",
             "",
             f"{'instance':52} {'macro':20} {'reads':>8} {'writes':>8} {'per cycle':>10}"]
    for name, kind, reads, writes, rate in rows:
        lines.append(f"{name:52} {kind:20} {reads:8d} {writes:8d} {rate:10.4f}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[3:]:
        print(f"register_file_access: {line}")
    print(f"register_file_access: {len(rows)} register files written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
