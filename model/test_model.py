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
    check("escape east", tm.escape_output(10, 10, 4, 0, 11, 0), tm.PORT_MESH_E)
    check("escape west", tm.escape_output(10, 10, 4, 0, 9, 127), tm.PORT_MESH_W)
    check("escape north", tm.escape_output(10, 10, 4, 0, 10, 11), tm.PORT_MESH_N)
    check("escape south", tm.escape_output(10, 10, 4, 0, 10, 9), tm.PORT_MESH_S)
    check("escape local", tm.escape_output(10, 10, 4, 0, 10, 10), tm.PORT_LOCAL)

    # take express links in dimension order
    check("escape express east", tm.escape_output(10, 10, 4, 0, 14, 0), tm.PORT_EXPRESS_E)
    check("escape express west", tm.escape_output(10, 10, 4, 0, 6, 30), tm.PORT_EXPRESS_W)
    check("escape express north", tm.escape_output(10, 10, 4, 0, 10, 14), tm.PORT_EXPRESS_N)
    check("escape express south", tm.escape_output(10, 10, 4, 0, 10, 6), tm.PORT_EXPRESS_S)
    check("escape short in x", tm.escape_output(10, 10, 4, 0, 13, 30), tm.PORT_MESH_E)
    check("escape x before y", tm.escape_output(10, 10, 4, 0, 11, 30), tm.PORT_MESH_E)
    check("escape express closed", tm.escape_output(10, 10, 4, 1 << 5, 30, 10), tm.PORT_MESH_E)
    check("escape mesh ignores mask", tm.escape_output(10, 10, 4, 0xFF, 30, 10), tm.PORT_MESH_E)


def test_class_outputs():
    # mesh follows the XY mesh path and ignores the mask
    check("mesh ignores mask", tm.route(10, 10, 4, 0xFF, 20, 10, 0, False), (2, 2, False))
    check("mesh beside express", tm.route(10, 10, 4, 0, 20, 10, 0, False), (2, 6, False))

    # express in each direction
    check("express east", tm.route(10, 10, 4, 0, 14, 3, 1, False), (6, 6, False))
    check("express west", tm.route(10, 10, 4, 0, 6, 3, 1, False), (8, 8, False))
    check("express north", tm.route(10, 10, 4, 0, 10, 14, 1, False), (5, 5, False))
    check("express south", tm.route(10, 10, 4, 0, 10, 6, 1, False), (7, 7, False))
    check("express short", tm.route(10, 10, 4, 0, 13, 30, 1, False), (2, 2, False))
    check("express north needs dx 0", tm.route(10, 10, 4, 0, 11, 30, 1, False), (2, 2, False))
    check("express east closed", tm.route(10, 10, 4, 1 << 5, 30, 10, 1, False), (2, 2, False))
    check("express south closed", tm.route(10, 10, 4, 1 << 6, 10, 0, 1, False), (3, 3, False))
    check("express detoured is mesh", tm.route(10, 10, 4, 0, 30, 10, 1, True), (2, 6, False))

    # detour turns, left for A and right for B
    check("detour A from east", tm.route(10, 10, 4, 0, 12, 10, 2, False), (1, 2, True))
    check("detour A from north", tm.route(10, 10, 4, 0, 10, 12, 2, False), (4, 1, True))
    check("detour A from west", tm.route(10, 10, 4, 0, 8, 10, 2, False), (3, 4, True))
    check("detour A from south", tm.route(10, 10, 4, 0, 10, 8, 2, False), (2, 3, True))
    check("detour B from east", tm.route(10, 10, 4, 0, 12, 10, 3, False), (3, 2, True))
    check("detour B from north", tm.route(10, 10, 4, 0, 10, 12, 3, False), (2, 1, True))
    check("detour B from west", tm.route(10, 10, 4, 0, 8, 10, 3, False), (1, 4, True))
    check("detour B from south", tm.route(10, 10, 4, 0, 10, 8, 3, False), (4, 3, True))
    check("detour beside express", tm.route(10, 10, 4, 0, 30, 10, 2, False), (1, 6, True))
    check("detour closed", tm.route(10, 10, 4, 1 << 0, 12, 10, 2, False), (2, 2, False))
    check("detour closed beside express", tm.route(10, 10, 4, 1 << 0, 30, 10, 2, False), (2, 6, False))
    check("detour at destination", tm.route(10, 10, 4, 0, 10, 10, 3, False), (0, 0, False))

    # detoured heads turn only away from their detour hop
    check("detoured A same signs", tm.route(9, 10, 4, 0, 10, 12, 2, True), (1, 2, False))
    check("detoured A opposite signs", tm.route(10, 11, 4, 0, 12, 10, 2, True), (2, 2, False))
    check("detoured B opposite signs", tm.route(11, 10, 4, 0, 10, 12, 3, True), (1, 4, False))
    check("detoured B same signs", tm.route(10, 9, 4, 0, 12, 10, 3, True), (2, 2, False))
    check("detoured A on the row", tm.route(9, 12, 4, 0, 10, 12, 2, True), (2, 2, False))
    check("detoured mesh is XY", tm.route(9, 10, 4, 0, 10, 12, 0, True), (2, 2, False))


# mesh and express hops of a head, with the wired span
STEP = {
    tm.PORT_MESH_N: (0, 1), tm.PORT_MESH_E: (1, 0), tm.PORT_MESH_S: (0, -1), tm.PORT_MESH_W: (-1, 0),
    tm.PORT_EXPRESS_N: (0, 1), tm.PORT_EXPRESS_E: (1, 0), tm.PORT_EXPRESS_S: (0, -1),
    tm.PORT_EXPRESS_W: (-1, 0),
}


def next_router(x, y, port, span):
    step_x, step_y = STEP[port]
    length = span if port >= tm.PORT_EXPRESS_N else 1
    return x + length * step_x, y + length * step_y


def channel_rank(x, y, port):
    """Rank of a channel in the order of the deadlock proof."""
    if port == tm.PORT_LOCAL:
        return 256
    step_x, step_y = STEP[port]
    if step_x > 0:
        return x
    if step_x < 0:
        return 127 - x
    if step_y > 0:
        return 128 + y
    return 255 - y


def escape_dependencies(escape, size, span):
    """Every pair of consecutive escape channels, over every mask at both routers."""
    masks = (0, 0xF0)
    pairs = set()
    for x in range(size):
        for y in range(size):
            for dest_x in range(size):
                for dest_y in range(size):
                    for mask in masks:
                        port = escape(x, y, span, mask, dest_x, dest_y)
                        if port == tm.PORT_LOCAL:
                            continue
                        to_x, to_y = next_router(x, y, port, span)
                        for next_mask in masks:
                            after = escape(to_x, to_y, span, next_mask, dest_x, dest_y)
                            pairs.add(((x, y, port), (to_x, to_y, after)))
    return pairs


def find_cycle(pairs):
    """Return one channel on a cycle of the dependency graph, or None."""
    graph = {}
    for first, second in pairs:
        graph.setdefault(first, []).append(second)
    state = {}
    for root in graph:
        if root in state:
            continue
        stack = [(root, iter(graph.get(root, [])))]
        state[root] = "open"
        while stack:
            node, children = stack[-1]
            child = next(children, None)
            if child is None:
                state[node] = "done"
                stack.pop()
            elif state.get(child) == "open":
                return child
            elif child not in state:
                state[child] = "open"
                stack.append((child, iter(graph.get(child, []))))
    return None


def overshooting_escape(x, y, span, mask, dest_x, dest_y):
    # A router set to a span of 1 on links wired for 2 takes express hops past the destination.
    return tm.escape_output(x, y, 1, mask, dest_x, dest_y)


def test_escape_network():
    for span in (2, 3, 4):
        pairs = escape_dependencies(tm.escape_output, 11, span)
        rising = all(channel_rank(*second) > channel_rank(*first) for first, second in pairs)
        check(f"escape channel order rises, span {span}", rising, True)
        check(f"escape dependencies have no cycle, span {span}", find_cycle(pairs), None)
        used = {port for (_, _, port), _ in pairs}
        check(f"escape uses every express link, span {span}", used >= set(range(5, 9)), True)

    # show that both checks catch an escape rule that overshoots
    pairs = escape_dependencies(overshooting_escape, 11, 2)
    rising = all(channel_rank(*second) > channel_rank(*first) for first, second in pairs)
    check("overshooting escape breaks the order", rising, False)
    check("overshooting escape has a cycle", find_cycle(pairs) is not None, True)

    # reach every destination with express links open, closed or mixed
    reached = 0
    for x, y, dest_x, dest_y in [(0, 0, 9, 9), (9, 9, 0, 0), (3, 8, 3, 0), (8, 2, 1, 2), (5, 5, 5, 5)]:
        for mask_seed in range(16):
            hop_x, hop_y = x, y
            for hop in range(40):
                mask = 0xF0 if (mask_seed >> (hop % 4)) & 1 else 0
                port = tm.escape_output(hop_x, hop_y, 3, mask, dest_x, dest_y)
                if port == tm.PORT_LOCAL:
                    break
                hop_x, hop_y = next_router(hop_x, hop_y, port, 3)
            reached += (hop_x, hop_y) == (dest_x, dest_y)
    check("escape reaches every destination under any mask", reached, 5 * 16)


def walk_class(x, y, span, mask, dest_x, dest_y, path_class):
    """Follow one head hop by hop, as each router routes its class output."""
    detoured = False
    hops = []
    while (x, y) != (dest_x, dest_y) and len(hops) < 300:
        port, hop = tm.class_output(x, y, span, mask, dest_x, dest_y, path_class, detoured)
        detoured = detoured or hop
        to_x, to_y = next_router(x, y, port, span)
        hops.append((x, y, port, to_x, to_y))
        x, y = to_x, to_y
    return hops


def distance(x, y, dest_x, dest_y):
    return abs(dest_x - x) + abs(dest_y - y)


def test_detour_paths():
    reverse = {tm.PORT_MESH_N: tm.PORT_MESH_S, tm.PORT_MESH_S: tm.PORT_MESH_N,
               tm.PORT_MESH_E: tm.PORT_MESH_W, tm.PORT_MESH_W: tm.PORT_MESH_E}
    arrived = 0
    longer = 0
    back = 0
    new_column = 0
    columns = 0
    places = [(x, y, dest_x, dest_y) for x in range(2, 7) for y in range(2, 7)
              for dest_x in range(9) for dest_y in range(9)]
    for path_class in (tm.CLASS_DETOUR_A, tm.CLASS_DETOUR_B):
        for x, y, dest_x, dest_y in places:
            hops = walk_class(x, y, 4, 0, dest_x, dest_y, path_class)
            end = hops[-1][3:] if hops else (x, y)
            arrived += end == (dest_x, dest_y)
            away = [distance(*h[3:], dest_x, dest_y) > distance(*h[:2], dest_x, dest_y)
                    for h in hops]
            longer += sum(away) > 1
            back += any(second[2] == reverse[first[2]] for first, second in zip(hops, hops[1:]))

            # a same-column detour shares no link with the mesh path
            if dest_x == x and dest_y != y:
                columns += 1
                mesh = walk_class(x, y, 4, 0, dest_x, dest_y, tm.CLASS_MESH)
                new_column += not {h[:3] for h in mesh} & {h[:3] for h in hops}
    check("detour paths arrive", arrived, 2 * 25 * 81)
    check("detour paths take at most one longer hop", longer, 0)
    check("detour paths never step straight back", back, 0)
    check("same-column detours take a new path", new_column, columns)


def test_metadata():
    word = tm.queue_metadata(10, 10, 4, 0, 14, 10, 37)
    check("metadata escape", word & 0xF, 6)
    check("metadata mesh", (word >> 4) & 0xF, 2)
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
    check("weights", tm.weights([100, 60, 120, 120], 0xF), [5, 15, 0, 0])
    check("weights at reset", tm.weights([2048] * 4, 0xF), [8] * 4)
    check("weights best of zero", tm.weights([0, 4095, 2048, 100], 0xF), [2, 0, 0, 0])
    check("weights disabled best", tm.weights([100, 60, 120, 120], 0xD), [12, 15, 10, 10])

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
    check("draw first class", tm.draw_class([8, 8, 8, 8], 0xF, 50, 0), 0)
    check("draw third class", tm.draw_class([8, 8, 8, 8], 0xF, 0x2000, 0), 2)
    check("draw last class", tm.draw_class([8, 8, 8, 8], 0xF, 0x3FFF, 0), 3)
    check("draw masked", tm.draw_class([8, 8, 8, 8], 0x2, 0x3FFF, 0), 1)
    check("draw all zero", tm.draw_class([0, 0, 0, 0], 0x6, 0, 0), 1)
    check("draw none enabled", tm.draw_class([8, 8, 8, 8], 0x0, 0, 0), 0)
    check("draw skips zero", tm.draw_class([0, 0, 5, 0], 0xF, 3, 0), 2)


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
    check("register interval", regs[0x00C][2], 0)
    check("register class enable", regs[0x010][2], 0xF)
    check("register estimate", regs[0x200 + 8 * 63 + 4][2], 0x08000800)
    check("register weight", regs[0x600][2], 0x00080008)
    check("register count", len(regs), 8 + 9 + 64 + 256)
    check("register top address", max(regs) < 0x1000, True)


def test_route_file():
    path = os.path.join(ROOT, "tests", "cases", "route_cases.hex")
    rows = read_hex(path, 11)
    check("route file end", rows[-1], [0xFF] * 11)
    rows = rows[:-1]
    wrong = [row for row in rows if list(gen_cases.route_case(*row[:8])) != row]
    check("route file matches model", len(wrong), 0)

    seen = set()
    same = 0
    for row in rows:
        seen |= route_branches(*row)
        same += row[6] == tm.CLASS_EXPRESS and not row[7] and row[8] != row[9]
    check("route file express class follows escape", same, 0)
    want = {("escape", p) for p in range(9)} | {("escape falls back", "closed")}
    want |= {("mesh", p) for p in range(5)}
    want |= {("express", p) for p in (5, 6, 7, 8)}
    want |= {(c, p, 1) for c in (2, 3) for p in (1, 2, 3, 4)}
    want |= {("express falls back", "distance"), ("express falls back", "closed"),
             ("detour falls back", "destination"), ("detour falls back", "closed")}
    want |= {("detoured", c, order) for c in (2, 3) for order in ("x first", "y first")}
    want |= {("detoured", c, "mesh") for c in (0, 1)}
    check("route file covers every branch", sorted(map(str, want - seen)), [])


def route_branches(x, y, span, mask, dest_x, dest_y, path_class, detoured, port, escape, hop):
    """Name the branches of route compute that one case takes."""
    branches = {("escape", escape)}
    if tm.escape_output(x, y, span, 0, dest_x, dest_y) != escape:
        branches.add(("escape falls back", "closed"))
    mesh = tm.mesh_output(x, y, dest_x, dest_y)
    if detoured:
        if path_class in (2, 3):
            turned = port in (1, 3) and dest_x != x
            branches.add(("detoured", path_class, "y first" if turned else "x first"))
        else:
            branches.add(("detoured", path_class, "mesh"))
    elif path_class == 0:
        branches.add(("mesh", port))
    elif path_class == 1:
        if port >= 5:
            branches.add(("express", port))
        elif tm.escape_output(x, y, span, 0, dest_x, dest_y) >= 5:
            branches.add(("express falls back", "closed"))
        else:
            branches.add(("express falls back", "distance"))
    elif hop:
        branches.add((path_class, port, 1))
    else:
        branches.add(("detour falls back", "destination" if mesh == 0 else "closed"))
    return branches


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
    for test in (test_escape, test_class_outputs, test_escape_network, test_detour_paths,
                 test_metadata, test_estimates, test_draw, test_probe, test_registers,
                 test_route_file, test_estimate_file):
        print(f"-- {test.__name__}")
        test()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
