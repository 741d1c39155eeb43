#!/usr/bin/env python3
# ==========================================================================
# early_view.py : tile Liberty views of the earliest clock-to-output
# ==========================================================================
#
# A Liberty view has one clock-to-output arc for each edge, and the view of
# fit_tile holds the latest path, so hold at the top is read against the
# latest arrival. At region_ready the earliest path is 0.71 ns shorter at the
# slow corner. This script writes a second view of each corner for the early
# (min) analysis, read with read_liberty -min beside the view itself with
# -max. Its clock-to-output delays are those of the view less the gap between
# the latest and earliest arrival at the output, which
# flow/fit_tile/output_spread.tcl measures on the routed tile; the last stage
# is the same output buffer on both paths, so the gap does not depend on the
# load. Every other arc and value is copied.
#
#   early_view.py --odb 6_final.odb --spef-dir DIR --views-in DIR --out DIR
#
# It fails when a session fails, when an output with a clock-to-output arc has
# no arrival at some edge, or when an earliest arrival is later than the latest.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from constraint_view import CORNERS, ROOT, ViewError, add_view_arguments, groups, view_inputs  # noqa: E402

# arrivals in the session are printed to 10 fs
TOLERANCE_NS = 1e-5


def spreads(corner, odb, spef, out):
    """{(pin, edge): latest - earliest arrival} from one corner's session."""
    log = out / f"output_spread_{corner}.log"
    environment = dict(os.environ, CORNER=corner, DESIGN_ODB=str(odb), DESIGN_SPEF=str(spef))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "flow/fit_tile/output_spread.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = log.read_text()
    if result.returncode != 0 or not re.search(r"^output_spread: \d+ outputs, done$", text, re.M):
        raise ViewError(f"the spread session at {corner} failed, see {log}")
    found = {}
    for pin, edge, latest, earliest in re.findall(r"^SPREAD (\S+) (rise|fall) (\S+) (\S+)$", text, re.M):
        if latest == "none":
            continue
        try:
            gap = float(latest) - float(earliest)
        except ValueError:
            raise ViewError(f"{corner}: unparsed arrivals '{latest} {earliest}' of {pin} {edge}, see {log}")
        if gap < -TOLERANCE_NS:
            raise ViewError(f"{corner}: {pin} {edge} arrives earliest at {earliest} ns, after its latest "
                            f"{latest} ns, see {log}")
        found[(pin, edge)] = max(gap, 0.0)
    if not found:
        raise ViewError(f"{corner}: the session gave no arrival, see {log}")
    return found


def shifted(body, edge, gap):
    pattern = rf'(cell_{edge}\([^)]*\)\s*\{{[^}}]*?values\(")([^"]*)("\))'
    match = re.search(pattern, body)
    if not match:
        return None
    values = [float(value) - gap for value in match.group(2).split(",")]
    return body[:match.start(2)] + ",".join(f"{value:.5f}" for value in values) + body[match.end(2):]


def rewrite(text, gaps, corner):
    """The view with each clock-to-output arc moved to the earliest arrival."""
    header = f"library (fit_tile_{corner})"
    if header not in text:
        raise ViewError(f"{corner}: the view does not start with '{header}'")
    text = text.replace(header, f"library (fit_tile_{corner}_early)", 1)

    lines, faults, moved = [], [], {}
    for item in groups(text):
        if item[0] == "line":
            lines.append(item[1])
            continue
        _, pin, group = item
        body = "".join(group)
        if "timing_type : rising_edge;" in body:
            for edge in ("rise", "fall"):
                if (pin, edge) not in gaps:
                    faults.append(f"{corner}: no arrival for {pin} {edge}")
                    continue
                body = shifted(body, edge, gaps[(pin, edge)])
                if body is None:
                    faults.append(f"{corner}: no cell_{edge} table for {pin}")
                    break
                moved[(pin, edge)] = gaps[(pin, edge)]
            lines.append(body or "".join(group))
        else:
            lines += group
    if not moved:
        faults.append(f"{corner}: no clock-to-output arc in the view")
    if faults:
        raise ViewError("; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else ""))
    return "".join(lines), moved


def main():
    parser = argparse.ArgumentParser(description="Tile Liberty views of the earliest clock-to-output arrival.")
    add_view_arguments(parser, "the views fit_tile_CORNER.lib", "fit_tile_CORNER_early.lib")
    options = parser.parse_args()

    (odb, spefs, views_in, out), missing = view_inputs(options)
    if missing:
        print(f"early_view: missing {', '.join(missing)}")
        return 1

    def one(corner):
        try:
            view = (views_in / f"fit_tile_{corner}.lib").read_text()
            gaps = spreads(corner, odb, spefs / f"fit_tile_{corner}.spef", out)
            text, moved = rewrite(view, gaps, corner)
        except ViewError as error:
            return str(error)
        (out / f"fit_tile_{corner}_early.lib").write_text(text)
        widest = max(moved, key=moved.get)
        print(f"early_view: {corner}: {len(moved)} clock-to-output arcs moved, by up to "
              f"{moved[widest]:.3f} ns ({' '.join(widest)})")
        return None

    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        faults = [fault for fault in pool.map(one, CORNERS) if fault]
    for fault in faults:
        print(f"FAIL {fault}")
    print("EARLY VIEW " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
