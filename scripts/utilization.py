# ==========================================================================
# utilization.py : placed utilization over the true outline
# ==========================================================================

import argparse
import json
import sys

import odb


def overlap(box, x0, y0, x1, y1):
    return max(0, min(box.xMax(), x1) - max(box.xMin(), x0)) * \
        max(0, min(box.yMax(), y1) - max(box.yMin(), y0))


# --------------------------------------------------------------------------
# notch
# --------------------------------------------------------------------------

def expected_notch(block, notch):
    if notch["corner"] != "lower_left":
        raise SystemExit(f"notch corner {notch['corner']} is not supported")
    die = block.getDieArea()
    share_x, share_y = notch["share"]
    return (die.xMin(), die.yMin(),
            die.xMin() + share_x * die.dx(), die.yMin() + share_y * die.dy())


def find_notch(block, notch):
    """Hard placement blockage at the notch corner of the die, or None."""
    expected_notch(block, notch)
    die = block.getDieArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if blockage.isSoft() or blockage.getInstance() is not None:
            continue
        if box.xMin() == die.xMin() and box.yMin() == die.yMin():
            return box.xMin(), box.yMin(), box.xMax(), box.yMax()
    return None


def notch_box(block, notch):
    """The notch as blocked in the database, else as the share of the die."""
    found = find_notch(block, notch)
    return found if found is not None else expected_notch(block, notch)


# --------------------------------------------------------------------------
# utilization
# --------------------------------------------------------------------------

def measure(block, targets):
    limits = targets["utilization"]
    excluded = set(limits["excluded_masters"])
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()

    outline = core.dx() * core.dy()
    notch_area = 0
    if "notch" in targets:
        notch_area = overlap(core, *notch_box(block, targets["notch"]))

    cell_area = 0
    macro_area = 0
    excluded_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        area = master.getWidth() * master.getHeight()
        if master.getName() in excluded:
            excluded_area += overlap(core, inst.getBBox().xMin(), inst.getBBox().yMin(),
                                     inst.getBBox().xMax(), inst.getBBox().yMax())
        elif master.isBlock():
            macro_area += area
        else:
            cell_area += area

    available = outline - notch_area - excluded_area
    if available <= 0:
        raise SystemExit("no area is left for the level's own cells")
    square = dbu * dbu
    return {
        "cells_um2": cell_area / square,
        "macros_um2": macro_area / square,
        "core_um2": outline / square,
        "notch_um2": notch_area / square,
        "excluded_um2": excluded_area / square,
        "available_um2": available / square,
        "percent": 100.0 * (cell_area + macro_area) / available,
    }


def verdict(figures, limits):
    target = limits["target_pct"]
    tolerance = limits["tolerance_pct"]
    return abs(figures["percent"] - target) <= tolerance, \
        f"utilization {figures['percent']:.1f}% against {target:g}% +/- {tolerance:g}"


def report(figures):
    for label, key in (("standard cells", "cells_um2"), ("own macros", "macros_um2"),
                       ("core", "core_um2"), ("notch", "notch_um2"),
                       ("excluded macros", "excluded_um2"), ("available", "available_um2")):
        print(f"{label:<18} {figures[key]:14.0f} um2")
    print(f"FIGURE utilization_pct {figures['percent']:.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--targets", required=True)
    args = parser.parse_args()

    targets = json.load(open(args.targets))
    database = odb.read_db(odb.dbDatabase.create(), args.odb)
    if database is None or database.getChip() is None:
        raise SystemExit(f"cannot read {args.odb}")
    block = database.getChip().getBlock()
    if block.getName() != targets["design"]:
        raise SystemExit(f"{args.odb} holds {block.getName()}, not {targets['design']}")

    figures = measure(block, targets)
    report(figures)
    passed, message = verdict(figures, targets["utilization"])
    print(("PASS  " if passed else "FAIL  ") + message)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
