#!/usr/bin/env python3
"""Reference model self-test"""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import tunja_model as tm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
results = {"passed": 0, "failed": 0}


def check(name, got, want):
    if got == want:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got!r}, want {want!r}")


def read_hex(path, width):
    words = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                words.append([int(token, 16) for token in line.split()])
    for row in words:
        assert len(row) == width
    return words


def test_escape():
    check("escape east", tm.escape_output(10, 10, 11, 0), tm.PORT_MESH_E)
    check("escape west", tm.escape_output(10, 10, 9, 127), tm.PORT_MESH_W)
    check("escape north", tm.escape_output(10, 10, 10, 11), tm.PORT_MESH_N)
    check("escape south", tm.escape_output(10, 10, 10, 9), tm.PORT_MESH_S)
    check("escape local", tm.escape_output(10, 10, 10, 10), tm.PORT_LOCAL)


def test_class_outputs():
    # mesh follows the escape output and ignores the mask
    check("mesh ignores mask", tm.route(10, 10, 4, 0xFF, 20, 10, 0, False), (2, 2, False))

    # express in each direction
    check("express east", tm.route(10, 10, 4, 0, 14, 3, 1, False), (6, 2, False))
    check("express west", tm.route(10, 10, 4, 0, 6, 3, 1, False), (8, 4, False))
    check("express north", tm.route(10, 10, 4, 0, 10, 14, 1, False), (5, 1, False))
    check("express south", tm.route(10, 10, 4, 0, 10, 6, 1, False), (7, 3, False))
    check("express short", tm.route(10, 10, 4, 0, 13, 30, 1, False), (2, 2, False))
    check("express north needs dx 0", tm.route(10, 10, 4, 0, 11, 30, 1, False), (2, 2, False))
    check("express east closed", tm.route(10, 10, 4, 1 << 5, 30, 10, 1, False), (2, 2, False))
    check("express south closed", tm.route(10, 10, 4, 1 << 6, 10, 0, 1, False), (3, 3, False))
    check("express detoured is mesh", tm.route(10, 10, 4, 0, 30, 10, 1, True), (2, 2, False))

    # detour turns, left for A and right for B
    check("detour A from east", tm.route(10, 10, 4, 0, 12, 10, 2, False), (1, 2, True))
    check("detour A from north", tm.route(10, 10, 4, 0, 10, 12, 2, False), (4, 1, True))
    check("detour A from west", tm.route(10, 10, 4, 0, 8, 10, 2, False), (3, 4, True))
    check("detour A from south", tm.route(10, 10, 4, 0, 10, 8, 2, False), (2, 3, True))
    check("detour B from east", tm.route(10, 10, 4, 0, 12, 10, 3, False), (3, 2, True))
    check("detour B from north", tm.route(10, 10, 4, 0, 10, 12, 3, False), (2, 1, True))
    check("detour B from west", tm.route(10, 10, 4, 0, 8, 10, 3, False), (1, 4, True))
    check("detour B from south", tm.route(10, 10, 4, 0, 10, 8, 3, False), (4, 3, True))
    check("detour closed", tm.route(10, 10, 4, 1 << 0, 12, 10, 2, False), (2, 2, False))
    check("detour at destination", tm.route(10, 10, 4, 0, 10, 10, 3, False), (0, 0, False))
    check("detour detoured", tm.route(10, 10, 4, 0, 12, 10, 2, True), (2, 2, False))


def test_metadata():
    word = tm.queue_metadata(10, 10, 4, 0, 14, 10, 37)
    check("metadata escape", word & 0xF, 2)
    check("metadata express", (word >> 8) & 0xF, 6)
    check("metadata detour flags", (word >> 20) & 3, 3)
    check("metadata group", (word >> 22) & 0x3F, 37)
    check("metadata zero", word >> 28, 0)


def test_estimates():
    check("round trip", tm.round_trip(100, 140), 40)
    check("round trip wraps", tm.round_trip(0xFFF0, 0x0010), 32)
    check("round trip limit", tm.round_trip(0, 5000), 4095)
    check("update down", tm.update_estimate(2048, 0), 1792)
    check("update floor", tm.update_estimate(2048, 2047), 2047)
    check("update up", tm.update_estimate(2048, 2055), 2048)
    check("update top", tm.update_estimate(4095, 4095), 4095)
    check("weights", tm.weights([0, 4095, 2048, 100], 0xF), [4096, 1, 2048, 3996])
    check("weights disabled", tm.weights([0, 4095, 2048, 100], 0x5), [4096, 0, 2048, 0])

    balancer = tm.LoadBalancer()
    balancer.reply(7, 1, 10, 50)
    check("first reply", balancer.estimate[7][1], 1797)
    balancer.reply(7, 1, 10, 50)
    check("back to back", balancer.estimate[7][1], 1577)
    check("other classes kept", balancer.estimate[7], [2048, 1577, 2048, 2048])


def test_draw():
    sequence = tm.lfsr_sequence(6)
    check("lfsr sequence", sequence, [0xACE1, 0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27])
    state = tm.LFSR_SEED
    period = 0
    while True:
        state = tm.lfsr_next(state)
        period += 1
        if state == tm.LFSR_SEED:
            break
    check("lfsr period", period, 65535)
    check("draw lane A bits", tm.draw_value(0xFFFF, 0), 0x3FFF)
    check("draw lane B bits", tm.draw_value(0x0003, 1), 0)
    check("draw first class", tm.draw_class([100, 100, 100, 100], 50, 0), 0)
    check("draw third class", tm.draw_class([100, 100, 100, 100], 250, 0), 2)
    check("draw largest", tm.draw_class([100, 300, 300, 100], 900, 0), 1)
    check("draw all zero", tm.draw_class([0, 0, 0, 0], 0, 0), 0)
    check("draw skips zero", tm.draw_class([0, 0, 5, 0], 3, 0), 2)


def test_probe():
    probe = tm.probe_flit(2, 33, 44, 9, 0xBEEF, 5, 6, vc=3)
    fields = tm.decode(probe)
    check("probe type", (fields["type"], fields["probe"], fields["reply"]), (3, 1, 0))
    check("probe fields", (fields["dest_x"], fields["dest_y"], fields["group"], fields["stamp"],
                           fields["src_x"], fields["src_y"], fields["class"]),
          (33, 44, 9, 0xBEEF, 5, 6, 2))
    reply = tm.decode(tm.turnaround(probe))
    check("reply swaps", (reply["dest_x"], reply["dest_y"], reply["src_x"], reply["src_y"]),
          (5, 6, 33, 44))
    check("reply keeps", (reply["class"], reply["group"], reply["stamp"], reply["reply"]),
          (2, 9, 0xBEEF, 1))
    moved = tm.forward(probe, 4, True)
    check("forward rewrites vc and detoured", (tm.decode(moved)["vc"], tm.decode(moved)["detoured"]),
          (4, 1))
    check("forward keeps payload", moved & ((1 << 128) - 1), probe & ((1 << 128) - 1))


def test_registers():
    regs = tm.register_map()
    check("register ID", regs[0x000][2], 0x54520001)
    check("register span", regs[0x008][2], 4)
    check("register interval", regs[0x00C][2], 1024)
    check("register class enable", regs[0x010][2], 0xF)
    check("register estimate", regs[0x200 + 8 * 63 + 4][2], 0x08000800)
    check("register weight", regs[0x600][2], 0x08000800)
    check("register count", len(regs), 8 + 9 + 64 + 256)
    check("register top address", max(regs) < 0x1000, True)


def test_route_file():
    path = os.path.join(ROOT, "tests", "cases", "route_cases.hex")
    rows = read_hex(path, 11)
    check("route file end", rows[-1], [0xFF] * 11)
    rows = rows[:-1]
    wrong = [row for row in rows if list(gen_cases.route_case(*row[:8])) != row]
    check("route file matches model", len(wrong), 0)

    # every branch is hit
    seen = set()
    for x, y, span, mask, dest_x, dest_y, path_class, detoured, port, escape, hop in rows:
        effective = 0 if detoured else path_class
        if port == escape:
            open_port = tm.class_output(x, y, span, 0, dest_x, dest_y, effective, False)[0]
            reason = "closed" if open_port != port else "distance"
            if effective == 1:
                seen.add(("express falls back", reason))
            elif effective in (2, 3):
                seen.add(("detour falls back", "destination" if escape == 0 else reason))
            elif detoured and path_class:
                seen.add(("detoured", path_class))
            else:
                seen.add(("escape", escape))
        else:
            seen.add((effective, port, hop))
    want = {("escape", p) for p in range(5)}
    want |= {(1, p, 0) for p in (5, 6, 7, 8)}
    want |= {(c, p, 1) for c in (2, 3) for p in (1, 2, 3, 4)}
    want |= {("express falls back", "distance"), ("express falls back", "closed"),
             ("detour falls back", "destination"), ("detour falls back", "closed")}
    want |= {("detoured", c) for c in (1, 2, 3)}
    check("route file covers every branch", sorted(map(str, want - seen)), [])


def test_estimate_file():
    path = os.path.join(ROOT, "tests", "cases", "estimate_cases.hex")
    rows = read_hex(path, 14)
    check("estimate file end", rows[-1], [0xFFFF] * 14)
    balancer = tm.LoadBalancer()
    wrong = 0
    for group, path_class, stamp, now, enable, trip, *rest in rows[:-1]:
        balancer.class_enable = enable
        got = balancer.reply(group, path_class, stamp, now)
        if [got] + balancer.estimate[group] + balancer.weight[group] != [trip] + rest:
            wrong += 1
    check("estimate file matches model", wrong, 0)
    check("estimate file saturates", any(row[5] == 4095 for row in rows[:-1]), True)
    check("estimate file wraps", any(row[3] < row[2] for row in rows[:-1]), True)


def main():
    for test in (test_escape, test_class_outputs, test_metadata, test_estimates, test_draw,
                 test_probe, test_registers, test_route_file, test_estimate_file):
        print(f"-- {test.__name__}")
        test()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
