# ==========================================================================
# check_floorplan.py : placed design against its floorplan targets
# ==========================================================================

import argparse
import fnmatch
import json
import re
import sys

import odb

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIDES = ("north", "south", "east", "west")


class Findings:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("PASS  " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_rank(name):
    if name not in LAYER_ORDER:
        raise SystemExit(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def pin_side(box, die):
    distances = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "east": die.xMax() - box.xMax(),
        "west": box.xMin() - die.xMin(),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] == 0 else "inside"


def signal_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins[bterm.getName()] = boxes
    return pins


# --------------------------------------------------------------------------
# utilization and outline
# --------------------------------------------------------------------------

def check_outline(block, settings, targets, findings, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    if "DIE_AREA" in settings:
        wanted = [round(float(value) * dbu) for value in settings["DIE_AREA"].split()]
        found = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
        findings.check(wanted == found, f"die {found} against DIE_AREA {wanted} (dbu)")

    core_area = core.dx() * core.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cell_area += master.getWidth() * master.getHeight()
    utilization = 100.0 * cell_area / core_area
    limits = targets["utilization_pct"]
    findings.check(limits["min"] <= utilization <= limits["max"],
                   f"utilization {utilization:.1f}% within {limits['min']} to {limits['max']}%")


# --------------------------------------------------------------------------
# pins
# --------------------------------------------------------------------------

def check_pins(block, targets, findings):
    die = block.getDieArea()
    pins = signal_pins(block)
    for name, boxes in sorted(pins.items()):
        if not boxes:
            findings.check(False, f"pin {name} is placed")
    allowed_sides = {}
    for side, patterns in targets["pin_sides"].items():
        if side not in SIDES:
            raise SystemExit(f"unknown side {side}")
        for pattern in patterns:
            allowed_sides.setdefault(pattern, set()).add(side)
    misplaced = []
    for name, boxes in pins.items():
        sides = set()
        for pattern, allowed in allowed_sides.items():
            if fnmatch.fnmatchcase(name, pattern):
                sides |= allowed
        if not sides:
            raise SystemExit(f"no side is stated for pin {name}")
        if any(pin_side(box, die) not in sides for box in boxes):
            misplaced.append(name)
    findings.check(not misplaced, f"{len(pins)} signal pins on their stated sides"
                   + (f", not {' '.join(sorted(misplaced)[:10])}" if misplaced else ""))

    order = targets.get("pin_order")
    if order:
        positions = []
        for pattern in order["groups"]:
            centres = [(box.xMin() + box.xMax()) / 2 for name, boxes in pins.items()
                       if fnmatch.fnmatchcase(name, pattern) for box in boxes]
            if not centres:
                raise SystemExit(f"no pin matches {pattern}")
            positions.append((pattern, min(centres), max(centres)))
        ordered = all(left[2] < right[1] for left, right in zip(positions, positions[1:]))
        findings.check(ordered, f"pin groups run {' '.join(order['groups'])} along the {order['edge']} edge")

    middle = targets.get("pin_at_middle")
    if middle:
        boxes = pins.get(middle["pin"])
        if not boxes:
            raise SystemExit(f"pin {middle['pin']} not found")
        centre = (boxes[0].xMin() + boxes[0].xMax()) / 2
        offset = abs(centre - (die.xMin() + die.xMax()) / 2) / block.getDbUnitsPerMicron()
        findings.check(offset <= middle["tolerance_um"],
                       f"{middle['pin']} {offset:.2f} um from the middle of the edge")


# --------------------------------------------------------------------------
# macros and keep-outs
# --------------------------------------------------------------------------

def check_macros(block, targets, findings):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    findings.check(len(macros) == targets["macros"]["count"],
                   f"{len(macros)} macros against {targets['macros']['count']}")
    for inst in macros:
        name = inst.getName()
        orientations = None
        for pattern, allowed in targets["macros"]["orientations"].items():
            if fnmatch.fnmatchcase(name, pattern):
                orientations = allowed
        if orientations is None:
            raise SystemExit(f"no orientation is stated for macro {name}")
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        findings.check(inst.isFixed() and inside and inst.getOrient() in orientations,
                       f"macro {name} fixed, inside the core, {inst.getOrient()} in {orientations}")

    dbu = block.getDbUnitsPerMicron()
    for keepout in targets.get("keepouts", []):
        x0, y0, x1, y1 = (round(value * dbu) for value in keepout["box"])
        intruders = [inst.getName() for inst in block.getInsts()
                     if not inst.getMaster().isBlock()
                     and inst.getBBox().xMax() > x0 and inst.getBBox().xMin() < x1
                     and inst.getBBox().yMax() > y0 and inst.getBBox().yMin() < y1]
        findings.check(not intruders, f"keep-out {keepout['box']} holds no cell")


# --------------------------------------------------------------------------
# routing layers
# --------------------------------------------------------------------------

def check_layers(block, settings, targets, findings):
    top = layer_rank(targets["routing"]["top_layer"])
    supply = targets["routing"]["supply_pin_layer"]
    configured = settings.get("MAX_ROUTING_LAYER")
    findings.check(configured is not None and layer_rank(configured) <= top,
                   f"MAX_ROUTING_LAYER {configured} within {targets['routing']['top_layer']}")

    high_pins = [name for name, boxes in signal_pins(block).items()
                 if any(layer_rank(box.getTechLayer().getName()) > top for box in boxes)]
    findings.check(not high_pins, f"signal pins within {targets['routing']['top_layer']}")

    supply_layers = set()
    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                supply_layers |= {box.getTechLayer().getName() for box in bpin.getBoxes()}
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None:
                    grid_layers.add(layer.getName())
    findings.check(supply_layers == {supply}, f"supply pins on {sorted(supply_layers)}, stated {supply}")
    findings.check(bool(grid_layers) and max(layer_rank(name) for name in grid_layers) <= top,
                   f"power grid on {sorted(grid_layers, key=layer_rank)}")

    high_wires = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_rank(layer.getName()) > top:
                high_wires += 1
                break
    findings.check(high_wires == 0, f"no signal wire above {targets['routing']['top_layer']}")


# --------------------------------------------------------------------------
# scan chains
# --------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_chain(block, scan_in, scan_out, scan_data_pin, through_cells):
    # Walk back from scan_out through buffers and scan flops until scan_in is reached.
    bterm = block.findBTerm(scan_out)
    if bterm is None:
        return None, f"port {scan_out} not found"
    net = bterm.getNet()
    flops = []
    seen = set()
    while net is not None:
        if any(bterm.getName() == scan_in for bterm in net.getBTerms()):
            return flops, None
        driver = driver_of(net)
        if driver is None:
            return flops, f"net {net.getName()} has no driver and reaches no scan input"
        inst = driver.getInst()
        if inst.getName() in seen:
            return flops, f"loop at {inst.getName()}"
        seen.add(inst.getName())
        master = inst.getMaster()
        data = inst.findITerm(scan_data_pin)
        if data is not None:
            flops.append(inst.getName())
            net = data.getNet()
        elif any(fnmatch.fnmatchcase(master.getName(), pattern) for pattern in through_cells):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
        else:
            return flops, f"{inst.getName()} ({master.getName()}) breaks the chain"
    return flops, "chain ends on an unconnected pin"


def check_scan(block, targets, findings):
    scan = targets["scan"]
    lengths = []
    for index in range(scan["chains"]):
        scan_in = scan["scan_in"].format(index)
        scan_out = scan["scan_out"].format(index)
        flops, problem = trace_chain(block, scan_in, scan_out, scan["data_pin"], scan["through_cells"])
        if problem:
            findings.check(False, f"chain {scan_in} to {scan_out}: {problem}")
            continue
        lengths.append(len(flops))
        last = flops[0] if flops else ""
        forbidden = [pattern for pattern in scan.get("forbidden_ends", [])
                     if fnmatch.fnmatchcase(last, pattern)]
        findings.check(len(flops) > 0 and not forbidden,
                       f"chain {scan_in} to {scan_out}: {len(flops)} flops, last {last}")
    extra = block.findBTerm(scan["scan_in"].format(scan["chains"]))
    findings.check(extra is None and len(lengths) == scan["chains"],
                   f"{len(lengths)} chains against {scan['chains']}")
    if lengths:
        findings.check(max(lengths) - min(lengths) <= scan["max_length_difference"],
                       f"chain lengths {lengths} within {scan['max_length_difference']} of each other")
    scan_flops = sum(1 for inst in block.getInsts() if inst.findITerm(scan["data_pin"]) is not None)
    findings.check(scan_flops == sum(lengths), f"{scan_flops} scan flops, {sum(lengths)} on chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    targets = json.load(open(args.targets))
    settings = read_settings(args.config)
    database = odb.read_db(odb.dbDatabase.create(), args.odb)
    if database is None or database.getChip() is None:
        raise SystemExit(f"cannot read {args.odb}")
    block = database.getChip().getBlock()
    if block.getName() != targets["design"]:
        raise SystemExit(f"{args.odb} holds {block.getName()}, not {targets['design']}")

    findings = Findings()
    check_outline(block, settings, targets, findings, block.getDbUnitsPerMicron())
    check_pins(block, targets, findings)
    check_macros(block, targets, findings)
    check_layers(block, settings, targets, findings)
    check_scan(block, targets, findings)

    print(f"check_floorplan: {findings.failures} failed")
    sys.exit(1 if findings.failures else 0)


if __name__ == "__main__":
    main()
