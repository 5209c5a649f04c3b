#!/usr/bin/env python3
"""IR check self-test"""

import argparse
import math
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))

# Light load for the self-test, in W at full load. It keeps the good case well inside
# the limit, so that a failure of a bad case is its own.
TOP_CELLS_WATTS = 8e-3
TILE_WATTS = 1e-3
REGISTER_FILE_RATE = 0.05


def say(text):
    print(f"selftest: {text}", flush=True)


def openroad(script, environment, log):
    merged = dict(os.environ)
    merged.update({key: str(value) for key, value in environment.items()})
    with open(log, "w") as file:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script],
                                env=merged, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"selftest: FAIL, {os.path.basename(script)} stopped, see {log}")


def check(args, name, extra, expect_pass, wanted):
    """Run the check on one case and hold it to the expected verdict.

    A good case need only pass the drop limit, because a development database can
    fail the check for other faults."""
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    command = [sys.executable, os.path.join(HERE, "ir.py"), "--top-db", extra.get("top_db", args.top_db),
               "--tile-db", args.tile_db, "--power", args.light_power, "--access", args.light_access,
               "--levels", "top", "--nets", "VDD", "--out", folder, "--threads", str(args.threads)]
    command += extra.get("arguments", [])
    say(f"case {name}: {' '.join(command[1:])}")
    log = os.path.join(folder, "ir.log")
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
    with open(log) as file:
        text = file.read()
    for line in text.splitlines():
        if line.startswith("VDD ") or "FAIL" in line:
            print(f"    {line}", flush=True)
    if not expect_pass and status == 0:
        say(f"FAIL, the check passed on the bad case {name}, see {log}")
        return False
    if not any(re.search(wanted, line) for line in text.splitlines()):
        say(f"FAIL, case {name} did not report \"{wanted}\", see {log}")
        return False
    say(f"case {name}: {'passed' if expect_pass else 'failed'} as expected")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--power", help="not used: the self-test sets its own load")
    parser.add_argument("--access", help="not used: the self-test sets its own load")
    parser.add_argument("--out", default="build/ir/selftest")
    parser.add_argument("--tile-inst", default="u_tile_express_e")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    for path in (args.top_db, args.tile_db):
        if not os.path.exists(path):
            say(f"FAIL, {path} is missing")
            return 1
    layout = os.path.join(args.out, "layout")
    os.makedirs(layout, exist_ok=True)

    # list the top's instances and bumps
    say(f"reading {args.top_db}")
    openroad(os.path.join(HERE, "prepare.tcl"),
             {"IR_DB": args.top_db, "IR_OUT": layout, "IR_SUPPLY": 0.7, "IR_BUMPS": 1, "IR_BUMP_SIZE": 16.0,
              "IR_TILE_INST": args.tile_inst, "IR_FEED_SIZE": 0.3}, os.path.join(layout, "prepare.log"))
    cells = {}
    tiles = []
    register_files = []
    with open(os.path.join(layout, "instances.tsv")) as file:
        for line in file:
            name, master, kind, *box, placed = line.rstrip("\n").split("\t")
            if placed != "1" or name == "die":
                continue
            if kind == "CORE":
                x_low, y_low, x_high, y_high = (float(value) for value in box)
                cells[name] = (x_high - x_low) * (y_high - y_low)
            elif master == "port_tile":
                tiles.append(name)
            elif master.startswith("fakeregfile"):
                register_files.append(name)

    # write the light load
    args.light_power = os.path.join(layout, "light_power.tsv")
    area = sum(cells.values())
    with open(args.light_power, "w") as file:
        file.write("instance\tpower_w\n")
        for name, cell_area in cells.items():
            file.write(f"{name}\t{TOP_CELLS_WATTS * cell_area / area:.6e}\n")
        for name in tiles:
            file.write(f"{name}\t{TILE_WATTS:.6e}\n")
    args.light_access = os.path.join(layout, "light_access.tsv")
    with open(args.light_access, "w") as file:
        for name in register_files:
            file.write(f"{name.replace(chr(92), '')}\t{REGISTER_FILE_RATE}\n")
    over_access = os.path.join(layout, "over_access.tsv")
    with open(over_access, "w") as file:
        for index, name in enumerate(register_files):
            file.write(f"{name.replace(chr(92), '')}\t{2.5 if index == 0 else REGISTER_FILE_RATE}\n")
    say(f"light load: {TOP_CELLS_WATTS * 1e3:.1f} mW in the top's cells, {TILE_WATTS * 1e3:.1f} mW a tile, "
        f"register files at {REGISTER_FILE_RATE} accesses per cycle")

    # keep the bump farthest from the tile
    with open(os.path.join(layout, "bumps_VDD.csv")) as file:
        bumps = [line.strip() for line in file if line.strip()]
    with open(os.path.join(layout, "instances.tsv")) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == args.tile_inst:
                x_low, y_low, x_high, y_high = (float(value) for value in fields[3:7])
    centre = ((x_low + x_high) / 2, (y_low + y_high) / 2)
    far = max(bumps, key=lambda bump: math.dist(centre, [float(value) for value in bump.split(",")[:2]]))
    one_bump = os.path.join(layout, "one_bump_VDD.csv")
    with open(one_bump, "w") as file:
        file.write(far + "\n")
    say(f"one bump file keeps {far} of {len(bumps)} VDD bumps")

    # remove the tile's M7 straps in a copy
    stripped = os.path.join(layout, "no_tile_straps.odb")
    openroad(os.path.join(HERE, "remove_straps.tcl"),
             {"IR_DB": args.top_db, "IR_DB_OUT": stripped, "IR_TILE_INST": args.tile_inst},
             os.path.join(layout, "remove_straps.log"))

    results = [
        check(args, "good", {}, True, r"^VDD +tunja_rtr \(top\) .* pass$"),
        check(args, "one_bump", {"arguments": ["--sources", "VDD", one_bump]}, False,
              r"^ir: FAIL VDD tunja_rtr \(top\)"),
        check(args, "no_tile_straps", {"top_db": stripped}, False, r"^ir: FAIL top: VDD can't be analyzed"),
        check(args, "access_over_ports", {"arguments": ["--access", over_access]}, False,
              r"^ir: FAIL can't run: .* 2\.5 accesses per cycle, more than its 2 ports"),
    ]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
