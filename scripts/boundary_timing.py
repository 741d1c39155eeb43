#!/usr/bin/env python3
# ==========================================================================
# boundary_timing.py : tile boundary timing, Liberty views against flat
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
VIEWS = ("liberty", "flat")
FIGURES = [f"boundary_{kind}_{direction}_ns" for kind in ("setup", "hold") for direction in ("into", "out")]

# The view carries the top's 6.0 ns bound on the reset pin, and the flat
# netlist the tile's own recovery check behind it.
APART = {"core_rst_n"}
PENDING_KEY = "boundary_timing"


def session(view, corner, handoff, work, mode, timeout, pins=None, views=None):
    environment = {
        "BOUNDARY_VIEW": view,
        "BOUNDARY_TILE_LIBERTY": str((views or handoff) / f"fit_tile_{corner}.lib"),
        "BOUNDARY_TILE_EARLY": str((views or handoff) / f"fit_tile_{corner}_early.lib"),
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_TOP_NETLIST": str(handoff / "localizer.v"),
        "FLAT_TILE_NETLIST": str(handoff / "fit_tile.v"),
        "FLAT_TOP_SPEF": str(handoff / f"localizer_{corner}.spef"),
        "FLAT_TILE_SPEF": str(handoff / f"fit_tile_{corner}.spef"),
        "FLAT_PROPAGATED": "1",
    }
    if pins:
        environment["BOUNDARY_PINS"] = " ".join(f"{check} {pin}" for check, pin in pins.items())
    log = work / f"boundary_{view}_{mode}_{corner}.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/boundary_timing.tcl")]
    faults = []
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout,
                                    env=dict(os.environ, **environment))
            if result.returncode != 0:
                faults.append(f"{view} {corner}: sta failed with status {result.returncode}, see {log}")
        except subprocess.TimeoutExpired:
            faults.append(f"{view} {corner}: sta timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            faults.append("sta is not installed")
    text = log.read_text() if log.is_file() else ""
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    faults += [f"{view} {corner}: {line}" for line in text.splitlines() if line.startswith("FAIL")]
    if "flat: done" not in text and not faults:
        faults.append(f"{view} {corner}: the session ended early, see {log}")
    notes = [line for line in text.splitlines() if line.startswith("boundary:")]
    worst_pins = dict(re.findall(r"^PIN (\S+) (\S+)$", text, re.M))
    slacks = {(check, pin): (None if value == "none" else (float(value), origin))
              for check, pin, value, origin in re.findall(r"^SLACK (\S+) (\S+) (\S+) (\S+)$", text, re.M)}
    slews = {pin: float(value) for pin, value in re.findall(r"^SLEW (\S+) (\S+)$", text, re.M)}
    if "flat: done" in text and not slacks:
        faults.append(f"{view} {corner}: no tile pin was timed, see {log}")
    return figures, faults, notes, worst_pins, slacks, slews


def correlation(pairs):
    count = len(pairs)
    mean_x, mean_y = sum(x for x, _ in pairs) / count, sum(y for _, y in pairs) / count
    cross = sum((x - mean_x) * (y - mean_y) for x, y in pairs)
    spread = (sum((x - mean_x) ** 2 for x, _ in pairs) * sum((y - mean_y) ** 2 for _, y in pairs)) ** 0.5
    return cross / spread if spread else 0.0


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold into and out of the tiles, "
                                                 "with the tiles as Liberty views and flat.")
    parser.add_argument("--handoff", default=str(ROOT / "build/handoff"),
                        help="folder of make handoff: netlists, SPEF and the tile's Liberty views")
    parser.add_argument("--work", default=str(ROOT / "build/own_checks/boundary"))
    parser.add_argument("--views", help="folder of other tile Liberty views to compare, such as those of "
                                        "scripts/derate_view.py (default: the hand-off's)")
    parser.add_argument("--mode", default="func", choices=("func", "shift"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--limit", type=float, default=0.05,
                        help="largest difference in ns between the views at any tile pin")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"),
                        help="pending list; a difference over the limit is open, not failed, while it holds "
                             "the row boundary_timing")
    options = parser.parse_args()

    handoff, work = Path(options.handoff).resolve(), Path(options.work).resolve()
    views = Path(options.views).resolve() if options.views else None
    work.mkdir(parents=True, exist_ok=True)
    # The flat sessions also time the tile pins that the Liberty view found worst.
    figures, faults, worst_pins, slacks, slews = {}, [], {}, {}, {}
    misses = []        # differences over the limit, which the pending row may hold open
    for view in VIEWS:
        with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            results = list(pool.map(lambda corner: session(view, corner, handoff, work, options.mode,
                                                           options.timeout, worst_pins.get(corner), views), CORNERS))
        for corner, (found, session_faults, notes, pins, pin_slacks, pin_slews) in zip(CORNERS, results):
            for note in notes:
                print(f"{view} {corner}: {note}")
            figures[view, corner] = found
            slacks[view, corner] = pin_slacks
            if view == "liberty":
                slews[corner] = pin_slews
            worst_pins.setdefault(corner, pins)
            faults += session_faults

    print(f"\nmode {options.mode}, slack in ns, inputs from {handoff}, tile views from {views or handoff}")
    print(f"{'corner':<7}{'check':<13}{'liberty':>9}{'flat':>9}{'difference':>12}"
          f"{'flat, same pin':>16}{'difference':>12}  pin")
    for corner in CORNERS:
        for name in FIGURES:
            check = name.removeprefix("boundary_").removesuffix("_ns")
            liberty, flat = figures["liberty", corner].get(name), figures["flat", corner].get(name)
            same = figures["flat", corner].get(f"boundary_{check}_same_pin_ns")
            if liberty is None or flat is None or same is None:
                faults.append(f"{name} at {corner} was not measured in both views")
                continue
            print(f"{corner:<7}{check.replace('_', ' '):<13}{liberty:>9.3f}{flat:>9.3f}{liberty - flat:>+12.3f}"
                  f"{same:>16.3f}{liberty - same:>+12.3f}  {worst_pins[corner].get(check, '--')}")
            print(f"FIGURE {name}_{corner}_liberty {liberty:.3f}")
            print(f"FIGURE {name}_{corner}_flat {flat:.3f}")
            print(f"FIGURE {name}_{corner}_flat_same_pin {same:.3f}")

    # every tile pin, against the limit
    print(f"\nevery tile pin: the worst path through it, liberty less flat, "
          f"limit {options.limit:.3f} ns")
    for corner in CORNERS:
        liberty, flat = slacks.get(("liberty", corner), {}), slacks.get(("flat", corner), {})
        if set(liberty) != set(flat):
            faults.append(f"{corner}: the two views timed different pin lists")
            continue
        compared, unmatched, over, apart = [], [], [], []
        for key in sorted(liberty):
            a, b = liberty[key], flat[key]
            if a is None and b is None:
                continue
            if a is None or b is None:
                unmatched.append((key, a, b))
                continue
            if key[1].split("/")[-1] in APART or "port" in (a[1], b[1]):
                apart.append(key)
                continue
            compared.append((a[0] - b[0], key, a[0], b[0]))
            if abs(a[0] - b[0]) > options.limit + 1e-9:
                over.append(key)
        compared.sort(key=lambda item: -abs(item[0]))
        untimed = len(liberty) - len(compared) - len(unmatched) - len(apart)
        print(f"{corner}: {len(compared)} pin checks compared, {len(over)} over the limit, "
              f"{len(unmatched)} with a path in one view only, {untimed} with none in either, "
              f"{len(apart)} apart (a path from or to a port, or a pin listed in APART)")
        for difference, (check, pin), a, b in compared[:10]:
            print(f"  {check:<12}{pin:<40}{a:>9.3f}{b:>9.3f}{difference:>+9.3f}")
        for (check, pin), a, b in unmatched:
            print(f"  one view only: {check} {pin} liberty {a} flat {b}")
        for check in sorted({key[0] for _, key, _, _ in compared}):
            differences = sorted(item[0] for item in compared if item[1][0] == check)
            line = (f"  {check:<12}{len(differences):>5} pins, least {differences[0]:+.3f}, median "
                    f"{differences[len(differences) // 2]:+.3f}, most {differences[-1]:+.3f}, "
                    f"{sum(abs(value) > options.limit + 1e-9 for value in differences)} over")
            pairs = [(slews[corner][key[1]], difference) for difference, key, _, _ in compared
                     if key[0] == check and key[1] in slews.get(corner, {})]
            if len(pairs) > 2:
                line += f", correlation with the pin's slew {correlation(pairs):+.2f}"
            print(line)
        if compared:
            print(f"FIGURE boundary_pin_difference_{corner}_ns {compared[0][0]:+.3f}")
        if not compared:
            faults.append(f"{corner}: no tile pin was timed in both views")
        if over:
            misses.append(f"{corner}: {len(over)} pin checks differ by more than {options.limit:.3f} ns")
        if unmatched:
            faults.append(f"{corner}: {len(unmatched)} pin checks have a path in one view only")

    # Only differences over the limit can be open. A session that failed, a
    # figure that was not measured or a pin timed in one view only fails.
    pending = read_pending(Path(options.pending))
    held = bool(misses) and not faults and PENDING_KEY in pending
    for miss in misses:
        print(f"OPEN {miss} (pending {PENDING_KEY})" if held else f"FAIL {miss}")
    for fault in faults:
        print(f"FAIL {fault}")
    if not misses and not faults and PENDING_KEY in pending:
        print(f"NOTE pending row {PENDING_KEY} has no failure: remove it")
    verdict = "FAIL" if faults or (misses and not held) else "OPEN" if misses else "PASS"
    print(f"BOUNDARY TIMING {verdict}")
    return 1 if verdict == "FAIL" else 0


def read_pending(path):
    """Keys of the pending list; a missing list fails the check."""
    if not path.is_file():
        print(f"FAIL the pending list {path} does not exist")
        sys.exit(1)
    return {line.split()[0] for line in path.read_text().splitlines()
            if line.split() and not line.startswith("#")}


if __name__ == "__main__":
    sys.exit(main())
