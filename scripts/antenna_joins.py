# ==========================================================================
# antenna_joins.py : is each listed macro input's diode joined low enough?
# ==========================================================================
#
# The antenna repair round (flow/localizer/eco_antennas.tcl) puts a diode
# beside each macro input of flow/localizer/antenna_targets.txt. The kit's
# ratio counts a diode for a gate at a metal step only if the metals up to
# that step join the two. This script reads the routed wiring of each
# listed net from the level's final DEF and follows it from the macro pin
# over the metals and vias up to each step in turn, Metal1 first, until a
# diode of the net lies in the wiring reached. It passes when, for every
# listed input, a diode is reached and the pin reaches no more than
# its allowance of top-level wire at the steps before, and it prints the
# lowest metal that joins each diode. A diode joined only above the listed
# layer still passes when the wire up to that layer stays at the pin: the
# long run then reaches the gate only at the step that brings the diode.
#
# Run it with: openroad -no_init -exit -python scripts/antenna_joins.py
#   --results FOLDER (6_final.odb and 6_final.def) --targets FILE
# or with --all-macro-inputs in place of --targets, to check every macro input
# on a signal net that no tie cell drives; the last round
# (flow/localizer/eco_final.tcl) reads that form.
#
# It fails on a missing file, instance, pin, net or route, on a route line
# that it cannot read, and on a target whose diode is not joined in time.

import argparse
import re
import sys
from pathlib import Path

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DIODE = "sg13g2_antennanp"
# Wire centre lines end inside the pins they reach; a pin box is widened by
# half a minimum wire width to take in a centre line on its edge.
TOLERANCE = 100
# Top-level wire that the gate may see before the diode joins it (um). The tile's
# LEF gives no gate area, and its own wiring from a pin to its gate reaches a
# ratio of 195 of the kit's 200 on job_amplitude[19], which leaves 2.7 um of
# Metal4 at the top: 2 um are allowed at a pin without a gate area. Where the
# LEF gives one, a quarter of the minimum-width wire that alone would reach
# the ratio is allowed (50 um at an SRAM input of 0.20085 um2), which leaves
# room for the SRAM's own wiring (a ratio of up to 61 on its address pins).
TILE_ALLOWANCE_UM = 2.0
RATIO = 200.0
WIRE_WIDTH_UM = 0.2

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE = re.compile(r"^\s*(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(.*)$")


def fail(message):
    print(f"ANTENNA JOINS FAIL: {message}")
    sys.exit(1)


def read_targets(path):
    if not path.is_file():
        fail(f"no target list at {path}")
    targets = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or fields[2] not in LAYERS:
            fail(f"{path}:{number}: unparsed target line '{line}'")
        targets.append(tuple(fields))
    if not targets:
        fail(f"no targets in {path}")
    return targets


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def find_instance(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(escaped(name))
    return inst


def read_routes(def_path, names):
    """Segments (layer, x0, y0, x1, y1) and vias (lower layer, x, y) of the named nets."""
    routes = {name: ([], []) for name in names}
    current = None
    in_nets = False
    with open(def_path) as handle:
        for number, line in enumerate(handle, 1):
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start:
                current = start.group(1) if start.group(1) in routes else None
            if current is None:
                continue
            route = ROUTE.match(line)
            if not route:
                if re.search(r"\b(ROUTED|NEW)\b", line):
                    fail(f"{def_path}:{number}: unparsed route line: {line.strip()}")
                continue
            layer, rest = route.groups()
            if layer not in LAYERS:
                fail(f"{def_path}:{number}: unknown layer {layer}")
            segments, vias = routes[current]
            points = []
            last_x = last_y = None
            for match in POINT.finditer(rest):
                x = last_x if match.group(1) == "*" else int(match.group(1))
                y = last_y if match.group(2) == "*" else int(match.group(2))
                if x is None or y is None:
                    fail(f"{def_path}:{number}: '*' without a point before it")
                points.append((x, y))
                last_x, last_y = x, y
            if not points:
                fail(f"{def_path}:{number}: route without a point: {line.strip()}")
            tail = POINT.sub("", rest).strip().rstrip(";").strip()
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                segments.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), True))
            if tail.startswith("RECT"):
                box = [int(value) for value in re.findall(r"-?\d+", tail)]
                if len(box) != 4:
                    fail(f"{def_path}:{number}: unparsed RECT: {line.strip()}")
                x, y = points[0]
                segments.append((layer, x + box[0], y + box[1], x + box[2], y + box[3], False))
            elif re.fullmatch(r"\w*[Vv][Ii][Aa]\w*", tail):
                x, y = points[-1]
                vias.append((layer, x, y))
            elif tail:
                fail(f"{def_path}:{number}: unparsed route ending '{tail}'")
            elif len(points) == 1:
                x, y = points[0]
                segments.append((layer, x, y, x, y, True))
    return routes


def overlaps(a, b):
    return not (a[3] < b[1] or b[3] < a[1] or a[4] < b[2] or b[4] < a[2])


def inside(x, y, box):
    return box[1] <= x <= box[3] and box[2] <= y <= box[4]


def groups(boxes, vias):
    """Connected group of each box (layer, x0, y0, x1, y1, ...), joined by overlap on a layer or by a via."""
    parent = list(range(len(boxes) + len(vias)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(boxes)):
        for j in range(i + 1, len(boxes)):
            if boxes[i][0] == boxes[j][0] and overlaps(boxes[i], boxes[j]):
                parent[root(i)] = root(j)
    for k, (lower, x, y) in enumerate(vias):
        upper = LAYERS[LAYERS.index(lower) + 1]
        for i, box in enumerate(boxes):
            if box[0] in (lower, upper) and inside(x, y, box):
                parent[root(i)] = root(len(boxes) + k)
    return [root(i) for i in range(len(boxes))]


def reach(segments, vias, pin_shapes, diode_shapes, step):
    """What the pin reaches over the metals up to step: (a diode?, um of top-level wire)."""
    allowed = set(LAYERS[: LAYERS.index(step) + 1])
    nodes = [("wire", s) for s in segments if s[0] in allowed and s[5]]
    patches = [("patch", s) for s in segments if s[0] in allowed and not s[5]]
    nodes += patches
    nodes += [("pin", s) for s in pin_shapes if s[0] in allowed]
    nodes += [("diode", s) for s in diode_shapes]
    via_nodes = [v for v in vias if v[0] in allowed and LAYERS[LAYERS.index(v[0]) + 1] in allowed]
    roots = groups([node[1] for node in nodes], via_nodes)
    pins = {roots[i] for i, node in enumerate(nodes) if node[0] == "pin"}
    diode = any(roots[i] in pins for i, node in enumerate(nodes) if node[0] == "diode")
    length = sum((node[1][3] - node[1][1]) + (node[1][4] - node[1][2])
                 for i, node in enumerate(nodes) if node[0] == "wire" and roots[i] in pins)
    return diode, length / 1000.0


def pin_shapes(iterm):
    """The pin's bounding box on each metal of its shapes, widened by TOLERANCE."""
    layers = set()
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in LAYERS:
                layers.add(layer.getName())
    box = iterm.getBBox()
    return [(layer, box.xMin() - TOLERANCE, box.yMin() - TOLERANCE,
             box.xMax() + TOLERANCE, box.yMax() + TOLERANCE) for layer in sorted(layers)]


def macro_inputs(block):
    """Every input of a macro on a signal net whose driver is not a tie cell."""
    targets = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getSigType() != "SIGNAL":
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if drivers and drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                continue
            layers = sorted({box.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                             for box in mpin.getGeometry()
                             if box.getTechLayer() is not None and box.getTechLayer().getName() in LAYERS},
                            key=LAYERS.index)
            targets.append((inst.getName(), iterm.getMTerm().getName(), layers[0] if layers else "Metal1"))
    if not targets:
        fail("no macro input on a signal net")
    return targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder with 6_final.odb and 6_final.def")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--targets", help="list of macro inputs: instance, pin, layer")
    source.add_argument("--all-macro-inputs", action="store_true",
                        help="every macro input on a signal net that no tie cell drives")
    args = parser.parse_args()
    results = Path(args.results)
    odb_path, def_path = results / "6_final.odb", results / "6_final.def"
    for path in (odb_path, def_path):
        if not path.is_file():
            fail(f"no {path}")
    database = odb.read_db(odb.dbDatabase.create(), str(odb_path))
    if database is None or database.getChip() is None:
        fail(f"cannot read {odb_path}")
    block = database.getChip().getBlock()
    if args.targets:
        targets = read_targets(Path(args.targets))
    else:
        targets = macro_inputs(block)

    checks = []
    for inst_name, pin_name, step in targets:
        inst = find_instance(block, inst_name)
        if inst is None:
            fail(f"no instance {inst_name}")
        iterm = inst.findITerm(pin_name)
        if iterm is None or iterm.getNet() is None:
            fail(f"no connected pin {inst_name}/{pin_name}")
        net = iterm.getNet()
        shapes = pin_shapes(iterm)
        model = iterm.getMTerm().getDefaultAntennaModel()
        gate_area = sum(area for area, _ in model.getGateArea()) if model is not None else 0.0
        if gate_area > 0:
            allowance = 0.25 * RATIO * gate_area / WIRE_WIDTH_UM
        else:
            allowance = TILE_ALLOWANCE_UM
        if not shapes:
            fail(f"no pin shape on a metal for {inst_name}/{pin_name}")
        diodes = [other for other in net.getITerms() if other.getInst().getMaster().getName() == DIODE]
        diode_shapes = [shape for other in diodes for shape in pin_shapes(other) if shape[0] == "Metal1"]
        checks.append((inst_name, pin_name, step, net.getName(), shapes, diode_shapes, len(diodes),
                       allowance))

    routes = read_routes(def_path, {check[3] for check in checks})
    failed = 0
    for inst_name, pin_name, step, net_name, shapes, diode_shapes, count, allowance in checks:
        segments, vias = routes[net_name]
        if not segments and not vias:
            fail(f"net {net_name} of {inst_name}/{pin_name} has no route in {def_path}")
        lowest = None
        before = 0.0
        for layer in LAYERS:
            diode, length = reach(segments, vias, shapes, diode_shapes, layer)
            if diode:
                lowest = layer
                break
            before = length
        ok = lowest is not None and before <= allowance
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}  {inst_name}/{pin_name}  net {net_name}  "
              f"{count} diode(s), joined from {lowest or 'no metal'}, {before:.2f} um of "
              f"top-level wire at the pin before (allowed {allowance:.1f} um; listed layer {step})")
    if failed:
        print(f"ANTENNA JOINS FAIL: {failed} of {len(checks)} inputs without a diode joined low enough")
        sys.exit(1)
    print(f"ANTENNA JOINS PASS: {len(checks)} inputs, each with a diode joined in time")


if __name__ == "__main__":
    main()
