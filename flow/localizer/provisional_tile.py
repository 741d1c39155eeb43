#!/usr/bin/env python3
# ==========================================================================
# provisional_tile.py : stand-in abstract and timing views of fit_tile
# ==========================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# The tile's frozen outline, and its pins from 20.16 um at three Metal4 tracks
WIDTH = 1315.20
HEIGHT = 1312.92
PIN_FIRST = 20.16
PIN_PITCH = 1.44
PIN_LAYER = "Metal4"
# pin groups from west to east, as the tile's own pin script places them
PIN_GROUPS = ["job_", "fetch_", "region_", "core_clk", "core_rst_n", "test_mode", "scan_en",
              "scan_in", "scan_out", "result_"]
PIN_DEPTH = 1.0
PIN_WIDTH = 0.2
SUPPLY_LAYER = "Metal5"
SUPPLY_WIDTH = 2.0
SUPPLY_PITCH = 50.0
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4"]

# Boundary timing of the stand-in, by corner: input setup, input hold and
# clock to output in ns. The slow figures spend the tile's whole inside
# budget (7.52 ns less 0.22 ns uncertainty and 3.0 ns outside), and any
# figure timed against them is an estimate.
CORNERS = {
    "slow": (4.30, 0.05, 4.30),
    "typ": (2.60, 0.03, 2.60),
    "fast": (1.90, 0.02, 1.90),
}
CORNER_LIBRARY = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ": ("typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}


def read_ports():
    rtl = ROOT / "rtl" / "fit_tile" / "fit_tile.sv"
    if rtl.exists():
        return ports_from_rtl(rtl.read_text())
    return ports_from_interface((ROOT / "doc" / "interface.rst").read_text())


def ports_from_rtl(text):
    header = text[text.index("module fit_tile"):]
    header = header[:header.index(");")]
    ports = []
    pattern = r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)"
    for direction, msb, name in re.findall(pattern, header):
        ports.append((name, "in" if direction == "input" else "out", int(msb or 0) + 1))
    if not ports:
        sys.exit("provisional_tile: no ports found in fit_tile.sv")
    return ports


def ports_from_interface(text):
    start = text.index("Ports of ``fit_tile``")
    ports = []
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"\s*``(\w+)(?:\[(\d+):0\])?``\s+(in|out)\s", line)
        if match:
            name, msb, direction = match.groups()
            ports.append((name, direction, int(msb or 0) + 1))
        elif ports and line.strip().startswith("===") and len(ports) > 3:
            break
    if not ports:
        sys.exit("provisional_tile: no fit_tile port table in interface.rst")
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def write_lef(ports, path):
    signal = [bit for bit in bits(ports)]
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO fit_tile",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    def dictionary(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    placed = []
    for group in PIN_GROUPS:
        members = sorted((bit for bit in signal if bit[0].startswith(group)), key=lambda bit: dictionary(bit[0]))
        for bit in members:
            placed.append((bit, len(placed) + PIN_GROUPS.index(group)))
    if len(placed) != len(signal):
        raise SystemExit("provisional tile: a port belongs to no pin group")
    for (name, direction), slot in placed:
        x = PIN_FIRST + slot * PIN_PITCH
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {'INPUT' if direction == 'in' else 'OUTPUT'} ;",
            f"    USE {'CLOCK' if name == 'core_clk' else 'SIGNAL'} ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT {x - PIN_WIDTH / 2:.3f} {HEIGHT - PIN_DEPTH:.3f} "
            f"{x + PIN_WIDTH / 2:.3f} {HEIGHT:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    straps = {"VDD": [], "VSS": []}
    y = SUPPLY_PITCH / 2
    net = "VDD"
    while y + SUPPLY_WIDTH < HEIGHT - 10.0:
        straps[net].append(y)
        net = "VSS" if net == "VDD" else "VDD"
        y += SUPPLY_PITCH / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        lines.append(f"      LAYER {SUPPLY_LAYER} ;")
        for y in straps[net]:
            lines.append(f"        RECT 0.000 {y:.3f} {WIDTH:.3f} {y + SUPPLY_WIDTH:.3f} ;")
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        top = HEIGHT - PIN_DEPTH - 0.5 if layer == PIN_LAYER else HEIGHT
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {top:.3f} ;"]
    # Metal5 is free only over the supply straps
    lines.append(f"    LAYER {SUPPLY_LAYER} ;")
    edges = sorted(straps["VDD"] + straps["VSS"])
    low = 0.0
    for y in edges:
        lines.append(f"      RECT 0.000 {low:.3f} {WIDTH:.3f} {y - 0.6:.3f} ;")
        low = y + SUPPLY_WIDTH + 0.6
    lines.append(f"      RECT 0.000 {low:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END fit_tile", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(ports, corner, path):
    setup, hold, clock_to_output = CORNERS[corner]
    suffix, voltage, temperature = CORNER_LIBRARY[corner]
    widths = sorted({width for _, _, width in ports if width > 1})
    out = [
        "/* generated by flow/localizer/provisional_tile.py, not for hand-off */",
        f"library (fit_tile_{suffix}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ns" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        "  capacitive_load_unit (1, pf) ;",
        '  leakage_power_unit : "1nW" ;',
        f"  nom_process : 1.0 ;",
        f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 20 ;",
        "  slew_lower_threshold_pct_fall : 20 ;",
        "  slew_upper_threshold_pct_rise : 80 ;",
        "  slew_upper_threshold_pct_fall : 80 ;",
        "  default_max_transition : 1.0 ;",
    ]
    for width in widths:
        out += [
            f"  type (bus_{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    out += ["  cell (fit_tile) {", f"    area : {WIDTH * HEIGHT:.1f} ;", "    dont_touch : true ;",
            "    dont_use : true ;", "    is_macro_cell : true ;"]
    for name, direction, width in ports:
        body = []
        if name == "core_clk":
            body += ["      clock : true ;", "      capacitance : 0.010 ;"]
        elif direction == "in":
            body.append("      capacitance : 0.005 ;")
            if name != "core_rst_n":
                for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                    body += [
                        "      timing () {",
                        '        related_pin : "core_clk" ;',
                        f"        timing_type : {kind} ;",
                        f"        rise_constraint (scalar) {{ values (\"{value}\") ; }}",
                        f"        fall_constraint (scalar) {{ values (\"{value}\") ; }}",
                        "      }",
                    ]
        else:
            body += [
                "      max_capacitance : 0.200 ;",
                "      timing () {",
                '        related_pin : "core_clk" ;',
                "        timing_type : rising_edge ;",
                f"        cell_rise (scalar) {{ values (\"{clock_to_output}\") ; }}",
                f"        cell_fall (scalar) {{ values (\"{clock_to_output}\") ; }}",
                '        rise_transition (scalar) { values ("0.15") ; }',
                '        fall_transition (scalar) { values ("0.15") ; }',
                "      }",
            ]
        kind = "bus" if width > 1 else "pin"
        out.append(f"    {kind} ({name}) {{")
        if width > 1:
            out.append(f"      bus_type : bus_{width} ;")
        out.append(f"      direction : {'input' if direction == 'in' else 'output'} ;")
        out += body
        out.append("    }")
    out += ["  }", "}", ""]
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder
    folder.mkdir(parents=True, exist_ok=True)
    ports = read_ports()
    write_lef(ports, folder / "fit_tile.lef")
    for corner in CORNERS:
        write_liberty(ports, corner, folder / f"fit_tile_{corner}.lib")
    print(f"provisional fit_tile: {len(list(bits(ports)))} signal pins, "
          f"{WIDTH:.0f} x {HEIGHT:.0f} um, in {folder}")


if __name__ == "__main__":
    main()
