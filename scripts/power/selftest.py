#!/usr/bin/env python3
# Self-test of the power checks

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = [sys.executable, os.path.join(HERE, "power_check.py")]
WINDOW = [sys.executable, os.path.join(HERE, "saif_window.py")]
ACCESS = [sys.executable, os.path.join(HERE, "register_file_access.py")]


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


TILES = [f"u_tile_{kind}_{side}" for kind in ("mesh", "express") for side in "nesw"]
MACROS = [("fakeregfile_64x64", "u_lb.u_estimate_ram.g_macro[0].g_64.u_macro"),
          ("fakeregfile_64x64", "u_lb.u_weight_ram.g_macro[0].g_64.u_macro"),
          ("fakeregfile_128x64", "u_inject.u_queue_ram_0.g_macro[0].g_128.u_macro"),
          ("fakeregfile_128x64", "u_inject.u_queue_ram_1.g_macro[0].g_128.u_macro"),
          ("fakeregfile_128x64", "u_inject.u_queue_ram_2.g_macro[0].g_128.u_macro")]
LEVEL_SHARES = {"top": 0.2, **{tile: 0.1 for tile in TILES}}
GROUP_SHARES = {"Clock": 0.3, "Sequential": 0.4, "Combinational": 0.3}


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def power_row(total):
    # internal, switching, leakage and total of an instance
    return [0.6 * total, 0.39 * total, 0.01 * total, total]


def run_instances(cells_w):
    # two instances a group and level, and 0.2 mW in each register file
    rows = []
    for level, level_share in LEVEL_SHARES.items():
        prefix = "" if level == "top" else f"{level}/"
        for group, group_share in GROUP_SHARES.items():
            for index in range(2):
                name = f"{prefix}g_vc[{index}].{group.lower()}_reg"
                rows.append((name, group, power_row(cells_w * level_share * group_share / 2)))
    for kind, name in MACROS:
        rows.append((name, "Macro", [1.0e-4, 5.0e-5, 5.0e-5, 2.0e-4]))
    return rows


def instance_report(rows):
    lines = ["     Internal    Switching      Leakage        Total",
             "        Power        Power        Power        Power (Watts)",
             "-" * 52]
    for name, group, values in rows:
        lines.append("".join(f" {value:12.6e}" for value in values) + f" {escape(name)}")
    return "\n".join(lines) + "\n"


def group_table(groups):
    lines = ["Group                    Internal    Switching      Leakage        Total",
             "                            Power        Power        Power        Power (Watts)",
             "-" * 72]
    total = groups.get("Total", {"total": 1.0})["total"]
    for name, values in groups.items():
        if name == "Total":
            lines.append("-" * 72)
        lines.append(f"{name:<20}" + "".join(f" {values[key]:12.6e}" for key in
                                             ("internal", "switching", "leakage", "total")) +
                     f" {100 * values['total'] / total:5.1f}%")
    lines.append(" " * 20 + "".join(f"{100 * values[key] / total:12.1f}%" for key in
                                    ("internal", "switching", "leakage")))
    return "\n".join(lines) + "\n"


def power_reports(folder, cells_mw, annotated=1000, unannotated=0, drop_group=None):
    # one run's reports, 1 mW of it in the five macros
    for run, run_mw in cells_mw.items():
        rows = run_instances(run_mw * 1e-3)
        groups = {name: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
                  for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
        for name, group, values in rows:
            for target in (group, "Total"):
                for key, value in zip(("internal", "switching", "leakage", "total"), values):
                    groups[target][key] += value
        if drop_group:
            del groups[drop_group]
        write(f"{folder}/{run}.power.rpt", group_table(groups))
        write(f"{folder}/{run}.macros.rpt", instance_report([row for row in rows if row[1] == "Macro"]))
        write(f"{folder}/{run}.instances.rpt", instance_report(rows))
        write(f"{folder}/{run}.groups.tsv", "".join(f"{name}\t{group}\n" for name, group, values in rows))
        write(f"{folder}/{run}.annotation.rpt", f"saif {annotated}\nunannotated {unannotated}\n")
        write(f"{folder}/gate/{run}.log", "power_main: activity window from cycle 1100 to 2100\nBENCH PASS\n")


def edit(path, old, new):
    with open(path) as handle:
        text = handle.read()
    if old not in text:
        raise SystemExit(f"selftest: {path} does not contain {old!r}")
    write(path, text.replace(old, new, 1))


def power_check(folder, *extra):
    return CHECK + ["power", folder, "--gate", f"{folder}/gate", *extra]


def total_only(total):
    zero = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    groups = {name: dict(zero) for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad")}
    groups["Combinational"] = {"internal": total, "switching": 0.0, "leakage": 0.0, "total": total}
    groups["Total"] = {"internal": total, "switching": 0.0, "leakage": 0.0, "total": total}
    return group_table(groups)


def saif(path, duration, nets):
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "Verilator")',
             '(DIVIDER / )', '(TIMESCALE 1ps)', f'(DURATION {duration})', ' (INSTANCE bench',
             '  (INSTANCE dut', '   (NET']
    for name, high, toggles in nets:
        lines.append(f"    ({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))")
    lines += ['   )', '  )', ' )', ')']
    write(path, "\n".join(lines) + "\n")


def bench_log(path, busy, end_note=True, cycles=20000):
    lines = ["queue_bench: reset released in cycle 50", "cycle 1700: idle with probes only"]
    lines += [f"queue_bench: busy cycle {100 + cycle} read_en 000 write_en 111" for cycle in range(busy)]
    if end_note:
        lines.append(f"cycle {cycles}: data to local_out after the idle period")
    lines.append("BENCH PASS")
    write(path, "\n".join(lines) + "\n")


def check_breakdown(folder):
    # the good case gives each tile 10% of the cells and the top 20%, plus the register files
    with open(f"{folder}/good/breakdown.csv") as handle:
        rows = {(fields[0], fields[1]): fields[2:] for fields in (line.strip().split(",") for line in handle)}
    expected = {("workload", "top"): ["5.9400", "7.9200", "5.9400", "0.2000", "20.0000", "1.0000", "21.0000"],
                ("workload", "u_tile_mesh_n"): ["2.9700", "3.9600", "2.9700", "0.1000", "10.0000", "0.0000",
                                                "10.0000"],
                ("idle", "router"): ["2.9700", "3.9600", "2.9700", "0.1000", "10.0000", "1.0000", "11.0000"]}
    for key, values in expected.items():
        if rows.get(key) != values:
            return f"breakdown.csv gives {key} as {rows.get(key)}, {values} expected"
    if len(rows) != 1 + 3 * 11:
        return f"breakdown.csv has {len(rows)} lines, {1 + 3 * 11} expected"
    with open(f"{folder}/good/power.rpt") as handle:
        report = handle.read()
    for text in ("window      cycles 1100 to 2100 of the netlist run (1000 cycles)",
                 "annotated   100.0% of 1000 pins", "(estimate)"):
        if text not in report:
            return f"power.rpt does not say {text!r}"
    return None


def access_inputs(folder, duration=1000000, window=(1100, 2100), drop_macro=None, drop_pin=None,
                  clock_rises=None):
    # A window of 1000 cycles: the load balancer's macros read in 600 cycles and write in 300,
    # the queue's in 380 and 400.
    counts = {"rclk": 600, "wclk": 300}
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "saif_window")',
             "(DIVIDER / )", "(TIMESCALE 1ps)"]
    if duration:
        lines.append(f"(DURATION {duration})")
    length = duration or 1000000
    lines += ["(INSTANCE tunja_rtr_tb", "(INSTANCE dut", "(NET",
              f"(clk (T0 {length // 2}) (T1 {length // 2}) (TZ 0) (TX 0) (TB 0) (TC {length // 500}))", ")"]
    netlist = ["module tunja_rtr (clk);"]
    for kind, name in MACROS:
        netlist.append(f"  {kind} \\{name}  (.rclk(read_clock), .ren_in(read_enable));")
        if name == drop_macro:
            continue
        counts = {"rclk": 600, "wclk": 300} if "64x64" in kind else {"rclk": 380, "wclk": 400}
        lines += [f"(INSTANCE {escape(name)}", "(NET"]
        for clock, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
            high = counts[clock] * 1000
            rises = counts[clock]
            if clock_rises and name in clock_rises and clock_rises[name][0] == clock:
                rises = clock_rises[name][1]
            lines.append(f"({clock} (T0 {length - 500 * rises}) (T1 {500 * rises}) (TZ 0) (TX 0) (TB 0) "
                         f"(TC {2 * rises}))")
            if drop_pin != (name, enable):
                lines.append(f"({enable} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC 8))")
        lines += [")", ")"]
    lines += [")", ")", ")"]
    netlist.append("endmodule")
    write(f"{folder}/workload.saif", "\n".join(lines) + "\n")
    write(f"{folder}/top.v", "\n".join(netlist) + "\n")
    log = [] if window is None else [f"power_main: activity window from cycle {window[0]} to {window[1]}"]
    write(f"{folder}/workload.log", "\n".join(log + ["BENCH PASS"]) + "\n")


def access_check(folder):
    return ACCESS + [f"{folder}/workload.saif", f"{folder}/workload.log", f"{folder}/top.v",
                     "--out", f"{folder}/access.tsv", "--report", f"{folder}/access.rpt"]


def check_access(folder):
    with open(f"{folder}/access.tsv") as handle:
        rows = dict(line.strip().split("\t") for line in handle)
    expected = {name: "0.900000" if "64x64" in kind else "0.780000" for kind, name in MACROS}
    expected["instance"] = "accesses_per_cycle"
    if rows != expected:
        return f"access.tsv gives {rows}, {expected} expected"
    return None


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/power/selftest"
    os.makedirs(folder, exist_ok=True)
    cases = []

    # power ratios
    power_reports(f"{folder}/good", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    cases.append(("ratios within the targets", power_check(f"{folder}/good", "--report", f"{folder}/good/power.rpt",
                  "--breakdown", f"{folder}/good/breakdown.csv"), None, lambda: check_breakdown(folder)))
    power_reports(f"{folder}/idle_high", {"idle": 16.0, "partial": 30.0, "workload": 100.0})
    cases.append(("idle at 16% of full load", power_check(f"{folder}/idle_high"), "idle is 16.00%"))
    power_reports(f"{folder}/partial_high", {"idle": 10.0, "partial": 41.0, "workload": 100.0})
    cases.append(("partial at 41% of full load", power_check(f"{folder}/partial_high"), "partial is 41.00%"))
    power_reports(f"{folder}/no_clock", {"idle": 10.0, "partial": 30.0, "workload": 100.0}, drop_group="Clock")
    cases.append(("report without its clock group", power_check(f"{folder}/no_clock"), "no Clock group"))
    power_reports(f"{folder}/sparse", {"idle": 10.0, "partial": 30.0, "workload": 100.0}, 900, 100)
    cases.append(("activity on 90% of the pins", power_check(f"{folder}/sparse"), "on 90.0% of its pins"))
    power_reports(f"{folder}/no_macros", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    os.remove(f"{folder}/no_macros/partial.macros.rpt")
    cases.append(("missing macro report", power_check(f"{folder}/no_macros"), "partial.macros.rpt"))

    power_reports(f"{folder}/garbled", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    with open(f"{folder}/garbled/workload.power.rpt") as handle:
        garbled = handle.read().replace("Total  ", "Total   n/a", 1)
    write(f"{folder}/garbled/workload.power.rpt", garbled)
    cases.append(("report with a garbled total row", power_check(f"{folder}/garbled"),
                  "can't read the Total row"))

    # breakdown by level and group
    power_reports(f"{folder}/extra_line", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    edit(f"{folder}/extra_line/idle.power.rpt", "Pad ", "Memory               0.000000e+00 0.000000e+00 "
         "0.000000e+00 0.000000e+00   0.0%\nPad ")
    cases.append(("group report with a row of no known group", power_check(f"{folder}/extra_line"),
                  "line 8 can't be read: 'Memory"))
    power_reports(f"{folder}/no_heading", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    with open(f"{folder}/no_heading/partial.power.rpt") as handle:
        write(f"{folder}/no_heading/partial.power.rpt", "".join(handle.readlines()[1:]))
    cases.append(("group report without its heading", power_check(f"{folder}/no_heading"), "has no heading"))
    power_reports(f"{folder}/no_instances", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    os.remove(f"{folder}/no_instances/idle.instances.rpt")
    cases.append(("missing instance report", power_check(f"{folder}/no_instances"), "idle.instances.rpt"))
    power_reports(f"{folder}/nan_instance", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    edit(f"{folder}/nan_instance/partial.instances.rpt", "e-", "NaN e-")
    cases.append(("instance report with an unreadable row", power_check(f"{folder}/nan_instance"),
                  "partial.instances.rpt line 4 can't be read"))
    power_reports(f"{folder}/cut_instances", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    with open(f"{folder}/cut_instances/workload.instances.rpt") as handle:
        write(f"{folder}/cut_instances/workload.instances.rpt", "".join(handle.readlines()[:-4]))
    cases.append(("instance report cut short", power_check(f"{folder}/cut_instances"),
                  "lists 55 instances, the group list 59"))
    power_reports(f"{folder}/regrouped", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    edit(f"{folder}/regrouped/workload.groups.tsv", "u_tile_mesh_n/g_vc[0].clock_reg\tClock",
         "u_tile_mesh_n/g_vc[0].clock_reg\tCombinational")
    cases.append(("clock cell listed as combinational", power_check(f"{folder}/regrouped"),
                  "the instances of the Combinational group add up to"))
    power_reports(f"{folder}/seven_tiles", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    for name in ("groups.tsv", "instances.rpt"):
        with open(f"{folder}/seven_tiles/idle.{name}") as handle:
            text = handle.read()
        write(f"{folder}/seven_tiles/idle.{name}", text.replace("u_tile_express_w/", "u_tile_express_s/moved_"))
    cases.append(("instances of seven tiles", power_check(f"{folder}/seven_tiles"),
                  "the top and 7 tiles, the top and 8 expected"))
    power_reports(f"{folder}/no_window", {"idle": 10.0, "partial": 30.0, "workload": 100.0})
    write(f"{folder}/no_window/gate/partial.log", "BENCH PASS\n")
    cases.append(("netlist run without its window", power_check(f"{folder}/no_window"),
                  "partial.log states 0 activity windows"))

    # activity window
    saif(f"{folder}/start.saif", 1000, [("clk", 0, 1), ("data", 0, 1)])
    saif(f"{folder}/window.saif", 101000, [("clk", 50000, 201), ("data", 30000, 41)])
    saif(f"{folder}/no_clock_start.saif", 1000, [("data", 0, 1)])
    saif(f"{folder}/no_clock.saif", 101000, [("data", 30000, 41)])
    saif(f"{folder}/slow_clock.saif", 101000, [("clk", 50000, 101), ("data", 30000, 41)])
    window = WINDOW + ["--scope", "bench/dut", "--clock", "clk", "--period", "1000", "--out", f"{folder}/out.saif"]
    cases.append(("window with its clock", window + [f"{folder}/start.saif", f"{folder}/window.saif"], None))
    cases.append(("window without a clock", window + [f"{folder}/no_clock_start.saif", f"{folder}/no_clock.saif"],
                  "clock clk has no activity"))
    with open(f"{folder}/window.saif") as handle:
        write(f"{folder}/cut.saif", "".join(handle.readlines()[:-3]))
    cases.append(("window file cut short", window + [f"{folder}/start.saif", f"{folder}/cut.saif"],
                  "differ in length"))
    cases.append(("window with half the clock edges",
                  window + [f"{folder}/start.saif", f"{folder}/slow_clock.saif"], "toggles 100 times"))

    # queue macros in the idle run
    bench_log(f"{folder}/queue_idle.log", 0)
    cases.append(("idle queue without accesses", CHECK + ["queue", f"{folder}/queue_idle.log"], None))
    bench_log(f"{folder}/queue_busy.log", 200)
    cases.append(("idle queue busy in 1% of cycles", CHECK + ["queue", f"{folder}/queue_busy.log"], "too many"))
    bench_log(f"{folder}/queue_cut.log", 0, end_note=False)
    cases.append(("idle run without its end note", CHECK + ["queue", f"{folder}/queue_cut.log"], "found 0"))

    # bench windows and netlist notes
    cases.append(("window of the idle run", CHECK + ["window", "idle", f"{folder}/queue_idle.log"], None))
    cases.append(("window of a run without its note", CHECK + ["window", "workload", f"{folder}/queue_idle.log"],
                  "'full load on all nine inputs', found 0"))
    write(f"{folder}/gate_good.log", "power_main: activity window from cycle 1700 to 20000\n"
          "cycle 1700: idle with probes only\ncycle 20000: data to local_out after the idle period\nBENCH PASS\n")
    write(f"{folder}/gate_late.log", "power_main: activity window from cycle 1700 to 20000\n"
          "cycle 1701: idle with probes only\ncycle 20000: data to local_out after the idle period\nBENCH PASS\n")
    cases.append(("netlist notes as in the RTL", CHECK + ["notes", "idle", f"{folder}/gate_good.log",
                                                          f"{folder}/queue_idle.log"], None))
    cases.append(("netlist note a cycle late", CHECK + ["notes", "idle", f"{folder}/gate_late.log",
                                                        f"{folder}/queue_idle.log"], "in another cycle"))

    # instance list against the total
    write(f"{folder}/instances.rpt", instance_report([("a", "Combinational", [1.0e-3, 0.0, 0.0, 1.0e-3]),
                                                      ("b", "Combinational", [5.0e-4, 0.0, 0.0, 5.0e-4])]))
    write(f"{folder}/instances.power.rpt", total_only(1.5e-3))
    write(f"{folder}/instances_short.power.rpt", total_only(2.0e-3))
    cases.append(("instances adding up to the total", CHECK + ["instances", f"{folder}/instances.rpt",
                  f"{folder}/instances.power.rpt", f"{folder}/instances.tsv"], None))
    cases.append(("instances short of the total", CHECK + ["instances", f"{folder}/instances.rpt",
                  f"{folder}/instances_short.power.rpt", f"{folder}/instances.tsv"], "add up to"))

    # register file accesses
    access_inputs(f"{folder}/access_good")
    cases.append(("register file accesses", access_check(f"{folder}/access_good"), None,
                  lambda: check_access(f"{folder}/access_good")))
    access_inputs(f"{folder}/access_no_duration", duration=None)
    cases.append(("activity without a duration", access_check(f"{folder}/access_no_duration"), "gives no window"))
    access_inputs(f"{folder}/access_no_window", window=None)
    cases.append(("netlist run without its window line", access_check(f"{folder}/access_no_window"),
                  "states 0 activity windows"))
    access_inputs(f"{folder}/access_short_window", window=(1100, 2000))
    cases.append(("activity longer than the window", access_check(f"{folder}/access_short_window"),
                  "lasts 1000000 ps, but the window"))
    access_inputs(f"{folder}/access_missing", drop_macro=MACROS[3][1])
    cases.append(("register file missing from the activity", access_check(f"{folder}/access_missing"),
                  f"{MACROS[3][1]} (fakeregfile_128x64) of"))
    access_inputs(f"{folder}/access_double", clock_rises={MACROS[0][1]: ("rclk", 2000)})
    cases.append(("two reads a cycle", access_check(f"{folder}/access_double"),
                  "shows 2000 reads in 1000 cycles, more than the one a cycle that its read port takes"))
    access_inputs(f"{folder}/access_gated", clock_rises={MACROS[2][1]: ("wclk", 0)})
    cases.append(("write enable with its clock gated off", access_check(f"{folder}/access_gated"),
                  "wen_in is high in 400 cycles, but wclk rises 0 times"))
    access_inputs(f"{folder}/access_no_pin", drop_pin=(MACROS[1][1], "wen_in"))
    cases.append(("register file without its write enable", access_check(f"{folder}/access_no_pin"),
                  "has no activity on its pin wen_in"))

    # Run every case. A bad input must fail with its own message, not for another reason.
    wrong = 0
    for name, command, reason, *verify in cases:
        result = subprocess.run(command, capture_output=True, text=True)
        message = (result.stderr.strip().splitlines() or [""])[-1]
        if reason is None:
            ok = result.returncode == 0
            if ok and verify:
                message = verify[0]()
                ok = message is None
            print(f"selftest: {'ok   ' if ok else 'WRONG'} {name}: passes")
            if not ok:
                print(f"          {message or (result.stderr.strip().splitlines() or [''])[-1]}")
        else:
            ok = result.returncode != 0 and reason in message
            print(f"selftest: {'ok   ' if ok else 'WRONG'} {name}: fails")
            print(f"          {message or '(no message, exit ' + str(result.returncode) + ')'}")
        if not ok:
            wrong += 1
    print(f"selftest: {len(cases) - wrong} of {len(cases)} cases behave as expected")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
