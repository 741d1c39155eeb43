#!/usr/bin/env python3
# ==========================================================================
# derate_view.py : tile views with derated input constraints
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def offsets(corner, database, spef, log):
    """Setup and hold offsets of each tile input, in ns, from its own session."""
    environment = dict(os.environ, CORNER=corner, DESIGN_ODB=str(database), DESIGN_SPEF=str(spef))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/derate_offsets.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = log.read_text()
    if result.returncode != 0 or "offsets: done" not in text:
        raise RuntimeError(f"the offset session at {corner} failed, see {log}")
    found = {}
    for name, setup, hold in re.findall(r"^OFFSET (\S+) (\S+) (\S+)$", text, re.M):
        found[name] = {"setup": 0.0 if setup == "none" else float(setup),
                       "hold": 0.0 if hold == "none" else float(hold)}
    if not found:
        raise RuntimeError(f"the offset session at {corner} gave no offset, see {log}")
    return found


def shifted(text, found):
    """The view with each input's setup and hold values raised by its offsets."""
    lines, pin, kind, count = [], None, None, 0
    for line in text.splitlines(keepends=True):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, kind = match.group(1), None
        elif "timing()" in line:
            kind = None
        elif match := re.match(r"\s*timing_type : (setup|hold)_rising;", line):
            kind = match.group(1)
        elif (match := re.match(r'(\s*values\(")([-\d.]+)("\);.*)', line, re.S)) and kind and pin in found:
            line = f"{match.group(1)}{float(match.group(2)) + found[pin][kind]:.5f}{match.group(3)}"
            count += 1
        lines.append(line)
    return "".join(lines), count


def main():
    parser = argparse.ArgumentParser(description="Tile Liberty views whose setup and hold arcs carry the "
                                                 "tile's own derate, for scripts/boundary_timing.py.")
    parser.add_argument("--handoff", default=str(ROOT / "build/handoff"))
    parser.add_argument("--out", default=str(ROOT / "build/own_checks/derated_views"))
    options = parser.parse_args()

    variant = tomllib.loads((ROOT / "signoff/fit_tile.toml").read_text())["vars"]["variant"]
    database = ROOT / f"build/fit_tile/results/ihp-sg13g2/fit_tile/{variant}/6_final.odb"
    handoff, out = Path(options.handoff), Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []
    for corner in ("slow", "fast"):
        view, spef = handoff / f"fit_tile_{corner}.lib", handoff / f"fit_tile_{corner}.spef"
        missing = [str(path) for path in (database, view, spef) if not path.is_file()]
        if missing:
            faults.append(f"{corner}: missing {', '.join(missing)}")
            continue
        try:
            found = offsets(corner, database, spef, out / f"offsets_{corner}.log")
        except RuntimeError as error:
            faults.append(str(error))
            continue
        text, count = shifted(view.read_text(), found)
        if count == 0:
            faults.append(f"{corner}: no setup or hold value of {view} was shifted")
            continue
        (out / f"fit_tile_{corner}.lib").write_text(text)
        setup = sorted(value["setup"] for value in found.values())
        hold = sorted(value["hold"] for value in found.values())
        print(f"{corner}: {len(found)} inputs, {count} values shifted, setup offsets {setup[0]:.3f} to "
              f"{setup[-1]:.3f} ns, hold offsets {hold[0]:.3f} to {hold[-1]:.3f} ns")
    for fault in faults:
        print(f"FAIL derate_view: {fault}")
    print("DERATED VIEWS " + ("FAIL" if faults else f"WRITTEN: {out}"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
