#!/usr/bin/env python3
# Hierarchy check self-test cases

import argparse
import os
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TILE_WIDTH = 10.044
TILE_HEIGHT = 4.320
UTILIZATION = 0.58
TILE_FLOPS = 25
TILES = 4
CLOCK_BRANCHES = 4
DEEP_BUFFERS = 4

# The last flop of a tile stands on the ungated branch, as the tile's control state does.
GATED_FLOPS = TILE_FLOPS - 1


class Design:
    """A flat module of cells and ports, with the nets that join them"""

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.cells = []
        self.nets = {}

    def port(self, name, direction):
        self.ports.append((name, direction))
        self.net(name).append(("port", name, "I" if direction == "input" else "O"))

    def net(self, name):
        return self.nets.setdefault(name, [])

    def cell(self, name, master, pins):
        self.cells.append((name, master, pins))
        for pin, (net, direction) in pins.items():
            self.net(net).append((name, pin, direction))

    def verilog(self):
        lines = [f"// {self.name}, written by scripts/hier/selftest_case.py",
                 f"module {self.name} ({', '.join(name for name, _ in self.ports)});"]
        for name, direction in self.ports:
            lines.append(f"  {direction} {name};")
        ports = {name for name, _ in self.ports}
        for net in sorted(self.nets):
            if net not in ports:
                lines.append(f"  wire {net};")
        for name, master, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, (net, _) in pins.items())
            lines.append(f"  {master} {name} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, heavy):
        """Star RC for every net, with heavy nets and branches given their own R and C"""
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE ""',
                 '*VENDOR ""', '*PROGRAM "scripts/hier/selftest_case.py"', '*VERSION ""',
                 '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
                 "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
        for net in sorted(self.nets):
            terminals = self.nets[net]
            names = [name if owner == "port" else f"{owner}:{name}" for owner, name, _ in terminals]
            drivers = [names[index] for index, (owner, _, direction) in enumerate(terminals)
                       if (owner == "port") == (direction == "I")]
            if len(drivers) != 1 or len(terminals) < 2:
                raise SystemExit(f"net {net} of {self.name} has {len(drivers)} drivers")
            driver = drivers[0]
            caps = {name: 0.5 for name in names}
            resistances = {name: 0.02 for name in names if name != driver}
            for (heavy_net, load), (resistance, capacitance) in heavy.items():
                if heavy_net == net:
                    resistances[load] = resistance
                    caps[load] += capacitance
            lines.append(f"*D_NET {net} {sum(caps.values()):.3f}")
            lines.append("*CONN")
            for (owner, _, direction), name in zip(terminals, names):
                lines.append(f"{'*P' if owner == 'port' else '*I'} {name} {direction}")
            lines.append("*CAP")
            for index, name in enumerate(names, 1):
                lines.append(f"{index} {name} {caps[name]:.3f}")
            lines.append("*RES")
            for index, name in enumerate(resistances, 1):
                lines.append(f"{index} {driver} {name} {resistances[name]:.3f}")
            lines.append("*END")
            lines.append("")
        return "\n".join(lines) + "\n"


def read_sizes(lef_paths, masters):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            if name in masters:
                sizes[name] = (float(width), float(height))
    missing = set(masters) - set(sizes)
    if missing:
        raise SystemExit(f"no size found for {', '.join(sorted(missing))}")
    return sizes


def tile_design(bad):
    """A chain of flops behind a root gate, with its last flop ungated"""
    tile = Design("case_tile")
    for name, direction in (("clk", "input"), ("enable", "input"), ("d_in", "input"),
                            ("d_out", "output")):
        tile.port(name, direction)
    low_vt = "SL" if bad else "R"
    tile.cell("u_tie", "TIELOx1_ASAP7_75t_R", {"L": ("tie_low", "O")})
    tile.cell("u_gate", "ICGx1_ASAP7_75t_R", {"CLK": ("clk", "I"), "ENA": ("enable", "I"),
                                              "SE": ("tie_low", "I"), "GCLK": ("gated_clk", "O")})

    # balance the branches
    # Each gated branch has a gate and a buffer, and the ungated flop two buffers.
    for branch in range(CLOCK_BRANCHES):
        tile.cell(f"u_clock_buffer_{branch}", "BUFx2_ASAP7_75t_R",
                  {"A": ("gated_clk", "I"), "Y": (f"gated_clk_{branch}", "O")})
    tile.cell("u_clock_root_0", "BUFx2_ASAP7_75t_R", {"A": ("clk", "I"), "Y": ("root_clk_0", "O")})
    tile.cell("u_clock_root_1", "BUFx2_ASAP7_75t_R", {"A": ("root_clk_0", "I"), "Y": ("root_clk", "O")})
    tile.cell("u_in_0", "BUFx2_ASAP7_75t_R", {"A": ("d_in", "I"), "Y": ("in_0", "O")})
    tile.cell("u_in_1", "BUFx2_ASAP7_75t_R", {"A": ("in_0", "I"), "Y": ("data_0", "O")})

    # chain the flops through a buffer and an inverter each
    # The bad tile moves six flops to the ungated branch and makes the chain SLVT.
    gated = GATED_FLOPS - 5 if bad else GATED_FLOPS
    for index in range(TILE_FLOPS):
        clock = f"gated_clk_{index % CLOCK_BRANCHES}" if index < gated else "root_clk"
        tile.cell(f"u_flop_{index}", "DFFHQNx1_ASAP7_75t_R",
                  {"CLK": (clock, "I"), "D": (f"data_{index}", "I"), "QN": (f"q_{index}", "O")})
        if index + 1 < TILE_FLOPS:
            tile.cell(f"u_hold_{index}", f"BUFx2_ASAP7_75t_{low_vt}",
                      {"A": (f"q_{index}", "I"), "Y": (f"delayed_{index}", "O")})
            master = "INVx1_ASAP7_75t_SL" if bad or index < 3 else "INVx1_ASAP7_75t_R"
            tile.cell(f"u_inv_{index}", master,
                      {"A": (f"delayed_{index}", "I"), "Y": (f"data_{index + 1}", "O")})
    tile.cell("u_out", f"BUFx2_ASAP7_75t_{low_vt}", {"A": (f"q_{TILE_FLOPS - 1}", "I"), "Y": ("d_out", "O")})
    return tile


def top_design():
    """Four tiles in a chain through the top, with end flops, a deep gated pair and APB flops"""
    top = Design("case_top")
    for name, direction in (("clk", "input"), ("pclk", "input"), ("enable", "input"),
                            ("d_in", "input"), ("d_out", "output"), ("p_in", "input"),
                            ("p_out", "output")):
        top.port(name, direction)
    top.cell("u_tie", "TIELOx1_ASAP7_75t_R", {"L": ("tie_low", "O")})
    top.cell("u_gate", "ICGx1_ASAP7_75t_R", {"CLK": ("clk", "I"), "ENA": ("enable", "I"),
                                             "SE": ("tie_low", "I"), "GCLK": ("gated_clk", "O")})
    top.cell("u_clock_buffer", "BUFx2_ASAP7_75t_R", {"A": ("gated_clk", "I"), "Y": ("flop_clk", "O")})
    top.cell("u_first", "DFFHQNx1_ASAP7_75t_R",
             {"CLK": ("flop_clk", "I"), "D": ("d_in", "I"), "QN": ("link_in", "O")})
    for index in range(TILES):
        top.cell(f"u_tile_{index}", "case_tile",
                 {"clk": ("clk", "I"), "enable": ("enable", "I"),
                  "d_in": (f"link_{index}" if index else "link_in", "I"),
                  "d_out": (f"tile_out_{index}", "O")})
        if index + 1 < TILES:
            top.cell(f"u_link_{index + 1}", "BUFx2_ASAP7_75t_R",
                     {"A": (f"tile_out_{index}", "I"), "Y": (f"link_{index + 1}", "O")})
    top.cell("u_last", "DFFHQNx1_ASAP7_75t_R",
             {"CLK": ("flop_clk", "I"), "D": (f"tile_out_{TILES - 1}", "I"), "QN": ("last_q", "O")})
    top.cell("u_out", "BUFx2_ASAP7_75t_R", {"A": ("last_q", "I"), "Y": ("d_out", "O")})

    # gate a deep branch from a register on a balanced ungated branch
    # The gate's clock pin sits DEEP_BUFFERS stages above both flops, so its enable check
    # shows well over 100 ps of skew while the flops stay balanced.
    top.cell("u_deep_gate", "ICGx1_ASAP7_75t_R", {"CLK": ("clk", "I"), "ENA": ("deep_enable", "I"),
                                                  "SE": ("tie_low", "I"), "GCLK": ("deep_clk_0", "O")})
    top.cell("u_enable_root_0", "BUFx2_ASAP7_75t_R", {"A": ("clk", "I"), "Y": ("enable_clk_0", "O")})
    for index in range(DEEP_BUFFERS):
        top.cell(f"u_deep_buffer_{index}", "BUFx2_ASAP7_75t_R",
                 {"A": (f"deep_clk_{index}", "I"), "Y": (f"deep_clk_{index + 1}", "O")})
        top.cell(f"u_enable_root_{index + 1}", "BUFx2_ASAP7_75t_R",
                 {"A": (f"enable_clk_{index}", "I"), "Y": (f"enable_clk_{index + 1}", "O")})
    top.cell("u_enable_flop", "DFFHQNx1_ASAP7_75t_R",
             {"CLK": (f"enable_clk_{DEEP_BUFFERS}", "I"), "D": ("deep_q_delayed", "I"),
              "QN": ("deep_enable", "O")})
    top.cell("u_enable_hold", "BUFx2_ASAP7_75t_R", {"A": ("deep_enable", "I"), "Y": ("deep_d", "O")})
    top.cell("u_deep_flop", "DFFHQNx1_ASAP7_75t_R",
             {"CLK": (f"deep_clk_{DEEP_BUFFERS}", "I"), "D": ("deep_d", "I"), "QN": ("deep_q", "O")})
    top.cell("u_deep_hold", "BUFx2_ASAP7_75t_R", {"A": ("deep_q", "I"), "Y": ("deep_q_delayed", "O")})

    top.cell("u_apb_flop_0", "DFFHQNx1_ASAP7_75t_R",
             {"CLK": ("pclk", "I"), "D": ("p_in", "I"), "QN": ("apb_q_0", "O")})
    top.cell("u_apb_hold", "BUFx2_ASAP7_75t_R", {"A": ("apb_q_0", "I"), "Y": ("apb_d_1", "O")})
    top.cell("u_apb_flop_1", "DFFHQNx1_ASAP7_75t_R",
             {"CLK": ("pclk", "I"), "D": ("apb_d_1", "I"), "QN": ("apb_q_1", "O")})
    top.cell("u_apb_out", "BUFx2_ASAP7_75t_R", {"A": ("apb_q_1", "I"), "Y": ("p_out", "O")})
    return top


def def_text(design, die, rows, components):
    units = 1000
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design.name} ;",
             f"UNITS DISTANCE MICRONS {units} ;",
             f"DIEAREA ( 0 0 ) ( {round(die[0] * units)} {round(die[1] * units)} ) ;"]
    for index, (x, y, sites) in enumerate(rows):
        orientation = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{index} asap7sc7p5t {round(x * units)} {round(y * units)} {orientation} "
                     f"DO {sites} BY 1 STEP {round(SITE_WIDTH * units)} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orientation in components:
        lines.append(f"- {name} {master} + PLACED ( {round(x * units)} {round(y * units)} ) {orientation} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(design.ports)} ;")
    for name, direction in design.ports:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction.upper()} + USE SIGNAL ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(design.nets)} ;")
    for net in sorted(design.nets):
        terminals = " ".join(f"( PIN {name} )" if owner == "port" else f"( {owner} {name} )"
                             for owner, name, _ in design.nets[net])
        lines.append(f"- {net} {terminals} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def place_rows(cells, sizes, rows):
    """Place cells left to right along the rows"""
    placed = []
    row = 0
    x = rows[0][0]
    for name, master in cells:
        width = sizes[master][0]
        if x + width > rows[row][0] + rows[row][2] * SITE_WIDTH + 1e-9:
            row += 1
            if row == len(rows):
                raise SystemExit("the case's cells do not fit its rows")
            x = rows[row][0]
        placed.append((name, master, x, rows[row][1], "N" if row % 2 == 0 else "FS"))
        x += width
    return placed


def tile_def(tile, sizes, bad):
    # size the core for 58% utilization
    # The bad tile keeps the outline but gets twice the rows, so its utilization halves.
    cells = [(name, master) for name, master, _ in tile.cells]
    cells += [(f"u_tap_{index}", "TAPCELL_ASAP7_75t_R") for index in range(2)]
    area = sum(sizes[master][0] * sizes[master][1] for _, master in cells)
    sites = round(TILE_WIDTH / SITE_WIDTH) - 2
    count = round(area / UTILIZATION / (sites * SITE_WIDTH * ROW_HEIGHT))
    if bad:
        count *= 2
    start = (TILE_HEIGHT - count * ROW_HEIGHT) / 2
    rows = [(SITE_WIDTH, start + index * ROW_HEIGHT, sites) for index in range(count)]
    return def_text(tile, (TILE_WIDTH, TILE_HEIGHT), rows, place_rows(cells, sizes, rows))


def top_def(top, sizes, bad):
    # The bad top widens the channel between the columns and the east margin.
    margin = 4.0
    channel = 15.0 if bad else 10.0
    east = 14.0 if bad else margin
    band = 12.0
    die = (margin + 2 * TILE_WIDTH + channel + east, 2 * margin + 2 * TILE_HEIGHT + band)
    band_bottom = margin + TILE_HEIGHT
    rows = [(margin, band_bottom + 1.0 + index * ROW_HEIGHT, 300) for index in range(20)]
    cells = [(name, master) for name, master, _ in top.cells if master != "case_tile"]
    placed = place_rows(cells, sizes, rows)
    for index in range(TILES):
        column = index % 2
        north = index // 2
        x = margin + column * (TILE_WIDTH + channel)
        y = band_bottom + band if north else margin
        placed.append((f"u_tile_{index}", "case_tile", x, y, "N" if north else "FS"))
    return def_text(top, die, rows, placed)


def tile_lef():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO case_tile",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {TILE_WIDTH} BY {TILE_HEIGHT} ;"]
    for index, (name, direction) in enumerate((("clk", "INPUT"), ("enable", "INPUT"),
                                               ("d_in", "INPUT"), ("d_out", "OUTPUT"))):
        x = 1.0 + index
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT {x:.3f} 0.000 {x + 0.024:.3f} 0.100 ;",
                  "    END", f"  END {name}"]
    lines += ["END case_tile", "END LIBRARY"]
    return "\n".join(lines) + "\n"


SDC = """# Hierarchy self-test case, functional mode, written by scripts/hier/selftest_case.py

source /opt/signoff/sdc.tcl

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set_input_delay {*}$core -max 350 [get_ports {d_in enable}]
set_input_delay {*}$core -min 40 [get_ports {d_in enable}]
set_output_delay {*}$core -max 350 [get_ports d_out]
set_output_delay {*}$core -min 0 [get_ports d_out]

set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4500 [get_ports p_in]
set_input_delay {*}$apb -min 40 [get_ports p_in]
set_output_delay {*}$apb -max 4500 [get_ports p_out]
set_output_delay {*}$apb -min 0 [get_ports p_out]
"""


def main():
    parser = argparse.ArgumentParser(description="Write the hierarchy self-test cases")
    parser.add_argument("directory")
    arguments = parser.parse_args()
    lef_directory = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    lefs = [os.path.join(lef_directory, name) for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]

    # write the netlists, parasitics and constraints
    # The bad top wire loads the link into tile 2 and delays the clock of tile 3.
    os.makedirs(arguments.directory, exist_ok=True)
    good_tile = tile_design(bad=False)
    bad_tile = tile_design(bad=True)
    top = top_design()
    slow_link = {("link_2", "u_tile_2:d_in"): (5.0, 400.0)}
    late_clock = {("clk", "u_tile_3:clk"): (2.0, 100.0)}
    files = {
        "case_tile.v": good_tile.verilog(),
        "case_top.v": top.verilog(),
        "case_tile.spef": good_tile.spef({}),
        "case_top.spef": top.spef({}),
        "case_top_bad.spef": top.spef({**slow_link, **late_clock}),
        "case.sdc": SDC,
        "case_tile.lef": tile_lef(),
    }

    # write the placed databases
    masters = {master for design in (good_tile, bad_tile, top) for _, master, _ in design.cells}
    masters = (masters - {"case_tile"}) | {"TAPCELL_ASAP7_75t_R"}
    sizes = read_sizes(lefs, masters)
    files["case_tile.def"] = tile_def(good_tile, sizes, bad=False)
    files["case_tile_bad.def"] = tile_def(bad_tile, sizes, bad=True)
    files["case_top.def"] = top_def(top, sizes, bad=False)
    files["case_top_bad.def"] = top_def(top, sizes, bad=True)
    for name, text in files.items():
        with open(os.path.join(arguments.directory, name), "w") as output:
            output.write(text)
    print(f"selftest: wrote {len(files)} case files to {arguments.directory}")


if __name__ == "__main__":
    main()
