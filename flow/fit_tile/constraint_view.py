#!/usr/bin/env python3
# ==========================================================================
# constraint_view.py : tile Liberty views with setup and hold over input slew
# ==========================================================================
#
# OpenSTA's write_timing_model gives each tile input one scalar setup and hold
# value, taken at the slew of the SDC's driving cell and without the tile's
# on-chip variation derates. At the top the tile pins see 0.14 to 0.80 ns of
# transition, and the views read up to 0.37 ns more setup slack into the tiles
# than flat timing. This script runs flow/fit_tile/constraint_tables.tcl once
# for each corner, in a session of its own, and replaces each scalar setup and
# hold value of the written view with a table over the constrained pin's
# transition. Clock-to-output arcs, pins and capacitances are kept as written:
# the top derates a clock-to-output arc as a cell delay, so those agree with
# flat timing, and OpenSTA reads only the first of two arcs of one type between
# the same pins, so an earliest arrival cannot stand beside the latest.
#
#   constraint_view.py --odb 6_final.odb --spef-dir DIR --views-in DIR --out DIR
#
# DIR/fit_tile_CORNER.spef and DIR/fit_tile_CORNER.lib must exist for each
# corner. The script fails when a session fails, when a constraint arc of the
# view has no table, or when a table has a gap.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CORNERS = ("slow", "typ", "fast")

# Transitions at the pin in ns: the top's tile pins lie between 0.14 and
# 0.80 ns at the slow corner, and its limit is 1.0 ns.
SLEWS = (0.02, 0.10, 0.25, 0.50, 0.80, 1.20)
TEMPLATE = "constraint_slew"


class ViewError(Exception):
    pass


def tables(corner, odb, spef, work, threads):
    """Constraints {(pin, check, edge): [value at each slew]} from one corner's session."""
    log = work / f"constraint_tables_{corner}.log"
    environment = dict(os.environ, CORNER=corner, DESIGN_ODB=str(odb), DESIGN_SPEF=str(spef),
                       TABLE_SLEWS=",".join(f"{slew:g}" for slew in SLEWS), TABLE_LOG=str(log))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(ROOT / "flow/fit_tile/constraint_tables.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = log.read_text()
    if result.returncode != 0 or "constraint_tables: done" not in text:
        raise ViewError(f"the table session at {corner} failed, see {log}")

    def collect(pattern, axis, what):
        found = {}
        for pin, kind, edge, point, value in re.findall(pattern, text, re.M):
            found.setdefault((pin, kind, edge), {})[float(point)] = None if value == "none" else float(value)
        result = {}
        for key, values in found.items():
            if set(values) != set(axis):
                raise ViewError(f"{corner}: {' '.join(key)} lacks a {what}, see {log}")
            if all(value is None for value in values.values()):
                continue
            if any(value is None for value in values.values()):
                raise ViewError(f"{corner}: {' '.join(key)} has a path at some {what}s only, see {log}")
            result[key] = [values[point] for point in axis]
        return result

    constraints = collect(r"^CONSTRAINT (\S+) (setup|hold) (rise|fall) (\S+) (\S+)$", SLEWS, "slew")
    if not constraints:
        raise ViewError(f"{corner}: the session gave no constraint, see {log}")
    return constraints


def groups(text):
    """The view's lines, with each timing() group of a pin gathered as one item:
    ('line', text) or ('timing', pin, [lines])."""
    items, pin, group, depth = [], None, None, 0
    for line in text.splitlines(keepends=True):
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                items.append(("timing", pin, group))
                group = None
            continue
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = match.group(1)
        if re.match(r"\s*timing\(\) \{", line):
            group, depth = [line], 1
            continue
        items.append(("line", line))
    if group is not None:
        raise ViewError("a timing group of the view does not close")
    return items


def table(values):
    return ", ".join(f"{value:.5f}" for value in values)


def rewrite(text, constraints, corner):
    """The view with each setup and hold arc as a table over the input slew."""
    template = (f"  lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : constrained_pin_transition;\n"
                f"    index_1(\"{table(SLEWS)}\");\n"
                f"  }}\n")
    anchor = re.search(r"^  lu_table_template\(", text, re.M)
    if not anchor:
        raise ViewError(f"{corner}: the view has no table template to add one beside")
    text = text[:anchor.start()] + template + text[anchor.start():]

    lines, used, faults = [], set(), []
    for item in groups(text):
        if item[0] == "line":
            lines.append(item[1])
            continue
        _, pin, group = item
        body = "".join(group)
        if match := re.search(r"timing_type : (setup|hold)_rising;", body):
            check = match.group(1)
            if pin.split("[")[0] == "core_rst_n":
                lines += group       # the reset keeps its bound as written
                continue
            for edge in ("rise", "fall"):
                key = (pin, check, edge)
                pattern = rf'{edge}_constraint\(scalar\) \{{(\s*)values\("[-\d.]+"\);'
                if key not in constraints or not re.search(pattern, body):
                    faults.append(f"{corner}: no table for {pin} {check} {edge}")
                    continue
                body = re.sub(pattern, lambda m: f'{edge}_constraint({TEMPLATE}) {{{m.group(1)}'
                                                 f'values("{table(constraints[key])}");', body)
                used.add(key)
            lines.append(body)
        else:
            lines += group
    unused = sorted(set(constraints) - used)
    if unused:
        faults.append(f"{corner}: {len(unused)} tables have no arc in the view, first {' '.join(unused[0])}")
    if not used:
        faults.append(f"{corner}: no arc of the view was replaced")
    if faults:
        raise ViewError("; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else ""))
    return "".join(lines), len(used)


def add_view_arguments(parser, views_help, out_help):
    parser.add_argument("--odb", required=True, help="routed tile database")
    parser.add_argument("--spef-dir", required=True, help="folder with fit_tile_CORNER.spef")
    parser.add_argument("--views-in", required=True, help=f"folder with {views_help}")
    parser.add_argument("--out", required=True, help=f"folder for {out_help}")
    parser.add_argument("--jobs", type=int, default=3)


def view_inputs(options):
    """The options' folders, resolved, and the corner files that are missing."""
    odb, spefs, views_in, out = (Path(options.odb).resolve(), Path(options.spef_dir).resolve(),
                                 Path(options.views_in).resolve(), Path(options.out).resolve())
    out.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in [odb] + [folder / f"fit_tile_{corner}.{kind}" for corner in CORNERS
                                             for folder, kind in ((spefs, "spef"), (views_in, "lib"))]
               if not path.is_file()]
    return (odb, spefs, views_in, out), missing


def main():
    parser = argparse.ArgumentParser(description="Tile Liberty views with setup and hold tables over the "
                                                 "input pin's transition.")
    add_view_arguments(parser, "write_timing_model's fit_tile_CORNER.lib", "the new fit_tile_CORNER.lib")
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()

    (odb, spefs, views_in, out), missing = view_inputs(options)
    if missing:
        print(f"constraint_view: missing {', '.join(missing)}")
        return 1

    def one(corner):
        try:
            view = (views_in / f"fit_tile_{corner}.lib").read_text()
            constraints = tables(corner, odb, spefs / f"fit_tile_{corner}.spef", out, options.threads)
            text, count = rewrite(view, constraints, corner)
        except ViewError as error:
            return str(error)
        (out / f"fit_tile_{corner}.lib").write_text(text)
        setups = [values for (_, check, _), values in constraints.items() if check == "setup"]
        holds = [values for (_, check, _), values in constraints.items() if check == "hold"]
        spread = lambda rows: max(row[-1] - row[0] for row in rows) if rows else 0.0
        print(f"constraint_view: {corner}: {count} setup and hold arcs as tables; setup rises by up to "
              f"{spread(setups):.3f} ns and hold by up to {spread(holds):+.3f} ns from {SLEWS[0]} to "
              f"{SLEWS[-1]} ns of transition")
        return None

    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        faults = [fault for fault in pool.map(one, CORNERS) if fault]
    for fault in faults:
        print(f"FAIL {fault}")
    print("CONSTRAINT VIEW " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
