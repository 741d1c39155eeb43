# ==========================================================================
# antenna_targets.py : gate pins behind the strict antenna check's shapes
# ==========================================================================
#
# The strict antenna check (scripts/antenna_strict.py) reports gate shapes of
# the merged GDS, not pins. This script finds the instance that holds each
# shape and the input pin that feeds it, and writes the target list that the
# last repair round reads (flow/localizer/antenna_final_targets.txt). In a
# macro the gate can lie well inside it, so every input within
# MACRO_RADIUS_UM of the gate along the pin edge is a candidate, and so is
# every input of a standard cell. The report gives the gate's ratio on each
# metal, and each candidate's routed wire gives its length on each metal in
# the part of the net that the pin reaches at that step. The candidate whose
# lengths are closest in proportion to the ratios is taken, and so is any
# other within PROFILE_MARGIN of it, since a spare diode costs one cell. A
# standard cell's inputs are too alike for that, so each of them is taken.
# Candidates on a tie cell's net, or with less than LENGTH_SHARE of the
# longest candidate's wire, are passed over.
#
# Run it with: openroad -no_init -exit -python scripts/antenna_targets.py
#   --trace antenna.lyrdb RESULTS [--trace ...] --out FILE --run NAME
# where RESULTS holds the 6_final.odb and 6_final.def of the layout that the
# report judged. The pins of every report are listed together.
#
# It fails on a missing file, a report item without a shape or layer, and a
# shape that lies in no instance with an input pin.

import argparse
import math
import re
import sys
import textwrap
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from antenna_joins import LAYERS, groups, pin_shapes, read_routes  # noqa: E402

MACRO_RADIUS_UM = 40.0
PROFILE_MARGIN = 0.02
LENGTH_SHARE = 0.25
STEPS = LAYERS[:5]
SKIPPED = ("sg13g2_antennanp", "sg13g2_fill", "sg13g2_decap")


def fail(message):
    print(f"ANTENNA TARGETS FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """[(layer, x, y, ratio, {metal: ratio})] for each gate shape, at the lowest failing metal."""
    if not path.is_file():
        fail(f"no report at {path}")
    items = ElementTree.parse(path).getroot().find("items")
    if items is None:
        fail(f"{path} has no item list")
    names = {"m1": "Metal1", "m2": "Metal2", "m3": "Metal3", "m4": "Metal4", "m5": "Metal5",
             "tm1": "TopMetal1", "tm2": "TopMetal2"}
    found = {}
    for item in items:
        category = item.find("category").text.strip("'")
        match = re.match(r"Ant\.[be]_(\w+)$", category)
        if not match:
            fail(f"{path}: item of {category} is not a metal step")
        layer = match.group(1)
        if layer not in LAYERS:
            fail(f"{path}: unknown layer {layer}")
        point, ratio, profile = None, 0.0, {}
        for value in item.find("values"):
            text = value.text or ""
            if number := re.match(r"\[#sum_\w+\] float: (\S+)", text):
                ratio = max(ratio, float(number.group(1)))
            elif number := re.match(r"\[#(m\d|tm\d)_ratio\] float: (\S+)", text):
                profile[names[number.group(1)]] = float(number.group(2))
            elif text.startswith(("polygon", "box")):
                point = tuple(float(v) for v in re.findall(r"[-\d.]+", text.split(":", 1)[1])[:2])
        if point is None:
            fail(f"{path}: item of {category} has no shape")
        if not profile:
            fail(f"{path}: item of {category} has no ratio by metal")
        if point not in found or LAYERS.index(layer) < LAYERS.index(found[point][0]):
            found[point] = (layer, max(ratio, found.get(point, ("", 0.0))[1]), profile)
        else:
            found[point] = (found[point][0], max(ratio, found[point][1]), found[point][2])
    return [(layer, x, y, ratio, profile) for (x, y), (layer, ratio, profile) in found.items()]


def lengths(segments, vias, shapes):
    """{metal: um of wire on it} in the part of the net that the pin reaches at each metal's step."""
    result = {}
    for step in STEPS:
        allowed = set(LAYERS[: LAYERS.index(step) + 1])
        wires = [s for s in segments if s[0] in allowed]
        cuts = [v for v in vias if v[0] in allowed and LAYERS[LAYERS.index(v[0]) + 1] in allowed]
        roots = groups(wires + [s for s in shapes if s[0] in allowed], cuts)
        pins = set(roots[len(wires):])
        result[step] = sum((wire[3] - wire[1]) + (wire[4] - wire[2]) for i, wire in enumerate(wires)
                           if wire[0] == step and wire[5] and roots[i] in pins) / 1000.0
    return result


def similarity(found, profile):
    """Cosine of the lengths and the ratios over Metal2 to Metal5."""
    a = [found.get(layer, 0.0) for layer in STEPS[1:]]
    b = [profile.get(layer, 0.0) for layer in STEPS[1:]]
    norm = math.sqrt(sum(x * x for x in a)) * math.sqrt(sum(y * y for y in b))
    return sum(x * y for x, y in zip(a, b)) / norm if norm > 0 else 0.0


def inputs(inst):
    """Input pins on a net with a driver other than a tie cell."""
    pins = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL" or iterm.getIoType() != "INPUT" or iterm.getNet() is None:
            continue
        drivers = [other for other in iterm.getNet().getITerms() if other.isOutputSignal()]
        if any("tie" in other.getInst().getMaster().getName() for other in drivers):
            continue
        pins.append(iterm)
    return pins


def distance(iterm, x, y):
    box = iterm.getBBox()
    dx = max(box.xMin() - x, 0, x - box.xMax())
    dy = max(box.yMin() - y, 0, y - box.yMax())
    return math.hypot(dx, dy)


def trace(report, results, targets):
    """Add the pins behind the report's shapes in the layout of results to targets."""
    odb_path, def_path = results / "6_final.odb", results / "6_final.def"
    for path in (odb_path, def_path):
        if not path.is_file():
            fail(f"no {path}")
    shapes = read_report(report)
    database = odb.read_db(odb.dbDatabase.create(), str(odb_path))
    if database is None or database.getChip() is None:
        fail(f"cannot read {odb_path}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    instances = [inst for inst in block.getInsts() if not inst.getMaster().getName().startswith(SKIPPED)]

    # instance and candidate pins of each shape
    picks = []
    for layer, x_um, y_um, ratio, profile in shapes:
        x, y = round(x_um * dbu), round(y_um * dbu)
        holders = [inst for inst in instances if inputs(inst) and
                   inst.getBBox().xMin() <= x <= inst.getBBox().xMax() and
                   inst.getBBox().yMin() <= y <= inst.getBBox().yMax()]
        if not holders:
            fail(f"gate shape at ({x_um:.3f}, {y_um:.3f}) lies in no instance with an input pin")
        inst = min(holders, key=lambda holder: holder.getBBox().getDX() * holder.getBBox().getDY())
        pins = inputs(inst)
        if inst.getMaster().isBlock():
            near = [iterm for iterm in pins if abs(iterm.getBBox().xCenter() - x) <= MACRO_RADIUS_UM * dbu]
            pins = near or [min(pins, key=lambda iterm: distance(iterm, x, y))]
        picks.append((layer, ratio, profile, inst, pins, x_um, y_um))

    # the candidate whose wire matches the ratios by metal
    names = {iterm.getNet().getName() for *_, pins, _, _ in picks if len(pins) > 1 for iterm in pins}
    routes = read_routes(def_path, names) if names else {}
    for layer, ratio, profile, inst, pins, x_um, y_um in picks:
        chosen = pins
        if len(pins) > 1:
            scored = []
            for iterm in pins:
                segments, vias = routes[iterm.getNet().getName()]
                found = lengths(segments, vias, pin_shapes(iterm))
                scored.append((similarity(found, profile), found, iterm))
            # a few um of wire cannot give a ratio of 200, however its metals divide
            longest = max(sum(found.values()) for _, found, _ in scored)
            scored = [item for item in scored if sum(item[1].values()) >= LENGTH_SHARE * longest]
            scored.sort(key=lambda item: -item[0])
            if inst.getMaster().isBlock():
                chosen = [item[2] for item in scored if item[0] >= scored[0][0] - PROFILE_MARGIN][:2]
            else:
                chosen = [item[2] for item in scored]
            for score, found, iterm in scored[:3]:
                print(f"candidate {inst.getName()}/{iterm.getMTerm().getName()} match {score:.3f}, um " +
                      " ".join(f"{found[step]:.0f}" for step in STEPS) + " against ratios " +
                      " ".join(f"{profile.get(step, 0.0):.0f}" for step in STEPS))
        for iterm in chosen:
            key = (inst.getName().replace("\\", ""), iterm.getMTerm().getName())
            if key not in targets or ratio > targets[key][1]:
                targets[key] = (layer, ratio)
        print(f"shape at ({x_um:.3f}, {y_um:.3f}) {layer} {ratio:.1f} -> " +
              ", ".join(f"{inst.getName()}/{iterm.getMTerm().getName()}" for iterm in chosen))
    return len(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True, action="append", nargs=2, metavar=("REPORT", "RESULTS"),
                        help="antenna.lyrdb of scripts/antenna_strict.py and the folder with the 6_final.odb "
                             "and 6_final.def of the layout it judged, once for each check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="the runs whose checks are traced, for the header")
    args = parser.parse_args()
    targets = {}
    shapes = sum(trace(Path(report), Path(results), targets) for report, results in args.trace)

    text = (f"Generated by scripts/antenna_targets.py from the strict antenna check of {args.run}, "
            "do not edit. One line per pin: instance, pin, and the lowest metal at which the report "
            "finds the ratio exceeded. eco_final.tcl puts an sg13g2_antennanp beside each.")
    lines = [
        "# antenna_final_targets.txt : gates that get a diode in the last repair round",
        "#",
        *(f"# {line}" for line in textwrap.wrap(text, 76)),
        "#",
        f"# {'instance':<58} {'pin':<12} {'layer':<7} ratio",
    ]
    for (inst_name, pin_name), (layer, ratio) in sorted(targets.items(), key=lambda item: -item[1][1]):
        lines.append(f"{inst_name:<60} {pin_name:<12} {layer:<7} # {ratio:.1f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"ANTENNA TARGETS: {shapes} gate shapes, {len(targets)} pins written to {args.out}")


if __name__ == "__main__":
    main()
