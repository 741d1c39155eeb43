# ==========================================================================
# detours.py : routed nets much longer than their pins' span
# ==========================================================================

import argparse
import sys

import odb


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            box = iterm.getBBox()
            points.append((box.xCenter(), box.yCenter()))
        else:
            points.append(inst.getLocation())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append((box.xCenter(), box.yCenter()))
    return points


def detours(block, factor, allowance_um):
    dbu = block.getDbUnitsPerMicron()
    found = []
    routed = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        points = pin_points(net)
        if len(points) < 2:
            continue
        routed += 1
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        length = wire.getLength() / dbu
        if length > factor * span + allowance_um:
            found.append((length, span, net.getName()))
    return routed, sorted(found, reverse=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--factor", type=float, default=4.0)
    parser.add_argument("--allowance", type=float, default=500.0, help="um")
    parser.add_argument("--list", help="file for the names of the detoured nets")
    parser.add_argument("--most", type=int, default=0, help="detoured nets allowed")
    args = parser.parse_args()

    database = odb.read_db(odb.dbDatabase.create(), args.odb)
    if database is None or database.getChip() is None:
        raise SystemExit(f"cannot read {args.odb}")
    block = database.getChip().getBlock()

    routed, found = detours(block, args.factor, args.allowance)
    if routed == 0:
        raise SystemExit(f"no routed net in {args.odb}")
    for length, span, name in found:
        print(f"detour  {name}  {length:.0f} um routed for a span of {span:.0f} um")
    print(f"FIGURE detoured_nets {len(found)}")
    print(f"{routed} routed nets, {len(found)} longer than {args.factor:g} times their span"
          f" plus {args.allowance:g} um")
    if args.list:
        with open(args.list, "w") as handle:
            for _, _, name in found:
                handle.write(name + "\n")
    sys.exit(0 if len(found) <= args.most else 1)


if __name__ == "__main__":
    main()
