# ==========================================================================
# check_floorplan.py : placed design against its floorplan targets
# ==========================================================================

import argparse
import fnmatch
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilization  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIDES = ("north", "south", "east", "west", "notch")


class Findings:
    """Results by pending key. A failure whose key is listed in the pending file is open."""

    def __init__(self, pending, default_key):
        self.pending = pending
        self.default_key = default_key
        self.failures = 0
        self.open = 0
        self.used = {}

    def check(self, passed, message, key=None):
        key = key or self.default_key
        self.used[key] = self.used.get(key, True) and passed
        if passed:
            print("PASS  " + message)
        elif key in self.pending:
            print(f"OPEN  {message} (pending {key})")
            self.open += 1
        else:
            print("FAIL  " + message)
            self.failures += 1

    def notes(self):
        for key, passed in sorted(self.used.items()):
            if passed and key in self.pending:
                print(f"NOTE  pending row {key} has no failure on this level")


def read_pending(path):
    keys = set()
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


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


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def intersects(box, area):
    x0, y0, x1, y1 = area
    return box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1


def covers(box, area):
    x0, y0, x1, y1 = area
    return box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1


def separation(first, second):
    # Largest axis gap between two boxes, negative where they overlap
    return max(second.xMin() - first.xMax(), first.xMin() - second.xMax(),
               second.yMin() - first.yMax(), first.yMin() - second.yMax())


def site_size(block):
    rows = block.getRows()
    if not rows:
        raise SystemExit("the database has no rows")
    site = rows[0].getSite()
    return site.getWidth(), site.getHeight()


def notch_edge(box, notch):
    if notch is None:
        return None
    x0, y0, x1, y1 = notch
    if box.yMin() == y1 and box.xMin() >= x0 and box.xMax() <= x1:
        return "horizontal"
    if box.xMin() == x1 and box.yMin() >= y0 and box.yMax() <= y1:
        return "vertical"
    return None


def pin_side(box, die, notch):
    distances = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "east": die.xMax() - box.xMax(),
        "west": box.xMin() - die.xMin(),
    }
    side = min(distances, key=distances.get)
    if distances[side] == 0:
        return side
    return "notch" if notch_edge(box, notch) else "inside"


def signal_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins[bterm.getName()] = boxes
    return pins


def macros_of(block, master_name=None):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()
            and (master_name is None or inst.getMaster().getName() == master_name)]


# --------------------------------------------------------------------------
# outline and utilization
# --------------------------------------------------------------------------

def check_outline(block, settings, targets, findings, final):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    found = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
    if "DIE_AREA" in settings:
        wanted = [round(float(value) * dbu) for value in settings["DIE_AREA"].split()]
        findings.check(wanted == found, f"die {found} against DIE_AREA {wanted} (dbu)")
    else:
        print(f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um from the database")

    limits = targets.get("outline")
    if limits:
        width = die.dx() / dbu
        height = die.dy() / dbu
        print(f"FIGURE die_width_um {width:.2f}")
        print(f"FIGURE die_height_um {height:.2f}")
        if "max_width_um" in limits:
            findings.check(width <= limits["max_width_um"] and height <= limits["max_height_um"],
                           f"die {width:.2f} x {height:.2f} um within {limits['max_width_um']:g} x "
                           f"{limits['max_height_um']:g} um", "outline")
        if "max_area_um2" in limits:
            findings.check(width * height <= limits["max_area_um2"],
                           f"die area {width * height:.0f} um2 within {limits['max_area_um2']:.0f} um2",
                           "outline")

    figures = utilization.measure(block, targets)
    utilization.report(figures)
    passed, message = utilization.verdict(figures, targets["utilization"])
    if final:
        findings.check(passed, message, "utilization")
    else:
        print(f"INFO  {message}; judged on the final database only")


# --------------------------------------------------------------------------
# notch
# --------------------------------------------------------------------------

def check_notch(block, targets, findings, floorplan_stage=False):
    """Returns the notch as blocked in the database, or None."""
    notch = targets.get("notch")
    if notch is None:
        return None
    dbu = block.getDbUnitsPerMicron()
    site_width, row_height = site_size(block)

    # placement blockage against the stated share of the die
    expected = utilization.expected_notch(block, notch)
    found = utilization.find_notch(block, notch)
    if found is None:
        findings.check(False, "hard placement blockage at the notch corner")
        return None
    excess_x = found[2] - expected[2]
    excess_y = found[3] - expected[3]
    findings.check(-1 <= excess_x < site_width and -1 <= excess_y < row_height,
                   f"notch {found[2] / dbu:.2f} x {found[3] / dbu:.2f} um against "
                   f"{expected[2] / dbu:.2f} x {expected[3] / dbu:.2f} um rounded up to the rows")

    # routing obstructions
    tech = block.getTech()
    for name in notch["blocked_layers"]:
        if tech.findLayer(name) is None:
            raise SystemExit(f"unknown layer {name}")
        covered = any(covers(obstruction.getBBox(), found) for obstruction in block.getObstructions()
                      if obstruction.getBBox().getTechLayer() is not None
                      and obstruction.getBBox().getTechLayer().getName() == name)
        findings.check(covered, f"obstruction on {name} covers the notch")
    for name in notch["open_layers"]:
        taken = [obstruction for obstruction in block.getObstructions()
                 if obstruction.getBBox().getTechLayer() is not None
                 and obstruction.getBBox().getTechLayer().getName() == name
                 and intersects(obstruction.getBBox(), found)]
        findings.check(not taken, f"no obstruction on {name} over the notch")

    # nothing placed, no rows, no grid and no pin inside
    # Before global placement the flow's tie cells wait at the core origin, so only fixed
    # objects are judged then.
    intruders = [inst.getName() for inst in block.getInsts()
                 if (not floorplan_stage or inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"))
                 and intersects(inst.getBBox(), found)]
    findings.check(not intruders, "no cell or macro in the notch"
                   + (f", not {' '.join(intruders[:5])}" if intruders else ""))
    rows = [row.getName() for row in block.getRows() if intersects(row.getBBox(), found)]
    findings.check(not rows, "no row in the notch" + (f", not {' '.join(rows[:5])}" if rows else ""))
    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if intersects(box, found):
                    wires.add(net.getName())
    findings.check(not wires, "no supply wire in the notch"
                   + (f", not {' '.join(sorted(wires))}" if wires else ""))
    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
            for box in bpin.getBoxes() if intersects(box, found)]
    findings.check(not pins, "no pin shape inside the notch"
                   + (f", not {' '.join(sorted(set(pins))[:5])}" if pins else ""))
    return found


# --------------------------------------------------------------------------
# pins
# --------------------------------------------------------------------------

def check_pins(block, targets, notch, findings):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    pins = signal_pins(block)
    for name, boxes in sorted(pins.items()):
        if not boxes:
            findings.check(False, f"pin {name} is placed")
    allowed_sides = {}
    for side, patterns in targets["pin_sides"].items():
        if side not in SIDES or (side == "notch" and "notch" not in targets):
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
        if any(pin_side(box, die, notch) not in sides for box in boxes):
            misplaced.append(name)
    findings.check(not misplaced, f"{len(pins)} signal pins on their stated sides"
                   + (f", not {' '.join(sorted(misplaced)[:10])}" if misplaced else ""))

    # notch pins near its corner, and on the vertical edge clear of the tiles below
    if notch is not None:
        window = round(targets["notch"]["pin_window_um"] * dbu)
        clearance = round(targets["notch"]["vertical_clearance_um"] * dbu)
        tile_master = targets.get("tiles", {}).get("master")
        tile_tops = [inst.getBBox().yMax() for inst in macros_of(block)
                     if inst.getMaster().getName() == tile_master and inst.getBBox().yMin() < notch[3]]
        lowest = max(tile_tops, default=notch[1]) + clearance
        distant = []
        low = []
        count = 0
        for name, boxes in pins.items():
            for box in boxes:
                edge = notch_edge(box, notch)
                if edge == "horizontal" and notch[2] - box.xMin() > window:
                    distant.append(name)
                if edge == "vertical" and notch[3] - box.yMin() > window:
                    distant.append(name)
                if edge == "vertical" and box.yMin() < lowest:
                    low.append(name)
                count += edge is not None
        findings.check(count > 0 and not distant,
                       f"{count} pins on the notch edges within {window / dbu:g} um of its corner"
                       + (f", not {' '.join(sorted(distant)[:10])}" if distant else ""))
        findings.check(not low, f"notch pins on the vertical edge above {lowest / dbu:.2f} um"
                       + (f", not {' '.join(sorted(low)[:10])}" if low else ""))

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

    window = targets.get("pin_window")
    if window:
        if window["edge"] != "north" or window["from"] != "west":
            raise SystemExit(f"pin window on {window['edge']} from {window['from']} is not supported")
        ends = [box.xMax() - die.xMin() for boxes in pins.values() for box in boxes]
        farthest = max(ends, default=None)
        if farthest is None:
            raise SystemExit("no signal pin to measure the pin window")
        print(f"FIGURE pin_window_um {farthest / dbu:.2f}")
        findings.check(farthest <= round(window["max_um"] * dbu),
                       f"signal pins within {window['max_um']:g} um of the west end of the north edge"
                       f" (farthest {farthest / dbu:.2f} um)", "pin_window")

    middle = targets.get("pin_at_middle")
    if middle:
        boxes = pins.get(middle["pin"])
        if not boxes:
            raise SystemExit(f"pin {middle['pin']} not found")
        centre = (boxes[0].xMin() + boxes[0].xMax()) / 2
        offset = abs(centre - (die.xMin() + die.xMax()) / 2) / dbu
        findings.check(offset <= middle["tolerance_um"],
                       f"{middle['pin']} {offset:.2f} um from the middle of the edge")


# --------------------------------------------------------------------------
# macros, halos and keep-outs
# --------------------------------------------------------------------------

def check_macros(block, targets, notch, findings):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    macros = macros_of(block)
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

    # halos between macros and to the notch; tile pairs are held to the channel instead
    tile_master = targets.get("tiles", {}).get("master")
    halo = round(targets["macros"].get("halo_um", 0.0) * dbu)
    if halo:
        close = []
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                both_tiles = first.getMaster().getName() == second.getMaster().getName() == tile_master
                if not both_tiles and separation(first.getBBox(), second.getBBox()) < halo:
                    close.append(f"{first.getName()}/{second.getName()}")
            if notch is not None:
                gap = max(notch[0] - first.getBBox().xMax(), first.getBBox().xMin() - notch[2],
                          notch[1] - first.getBBox().yMax(), first.getBBox().yMin() - notch[3])
                if gap < halo:
                    close.append(f"{first.getName()}/notch")
        findings.check(not close, f"macros at least {halo / dbu:g} um from other macros and the notch"
                       + (f", not {' '.join(close[:6])}" if close else ""))

    for keepout in targets.get("keepouts", []):
        area = tuple(round(value * dbu) for value in keepout["box"])
        intruders = [inst.getName() for inst in block.getInsts()
                     if not inst.getMaster().isBlock() and intersects(inst.getBBox(), area)]
        findings.check(not intruders, f"keep-out {keepout['box']} holds no cell")

    if "tiles" in targets:
        check_tiles(block, targets["tiles"], notch, findings)
    if "tile_pins" in targets:
        check_tile_pins(block, targets["tile_pins"], notch, findings)
    if targets["macros"].get("pins_on_tracks"):
        check_macro_tracks(block, findings)


def pin_centres(inst):
    """Signal pin centres of a placed macro across its layer's direction,
    with the layer's track positions along that axis."""
    master = inst.getMaster()
    box = inst.getBBox()
    mirrored_x = inst.getOrient() in ("MY", "R180")
    mirrored_y = inst.getOrient() in ("MX", "R180")
    centres = []
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                if layer.getDirection() == "VERTICAL":
                    local = (shape.xMin() + shape.xMax()) // 2
                    centre = box.xMax() - local if mirrored_x else box.xMin() + local
                    axis = "x"
                else:
                    local = (shape.yMin() + shape.yMax()) // 2
                    centre = box.yMax() - local if mirrored_y else box.yMin() + local
                    axis = "y"
                centres.append((layer, axis, centre))
    return centres


def check_macro_tracks(block, findings):
    """Every macro stands where the most of its signal pins lie on the top's tracks.
    A tile's pins are on its own track grid, so all of them must be on track; an
    SRAM's pins lie at every offset, so the count must equal the best any origin gives."""
    grids = {}

    def tracks(layer, axis):
        key = (layer.getName(), axis)
        if key not in grids:
            grid = block.findTrackGrid(layer)
            if grid is None:
                raise SystemExit(f"no tracks on {layer.getName()}")
            lines = grid.getGridX() if axis == "x" else grid.getGridY()
            if len(lines) < 2:
                raise SystemExit(f"no {axis} tracks on {layer.getName()}")
            grids[key] = (set(lines), lines[0], lines[1] - lines[0])
        return grids[key]

    for inst in sorted(macros_of(block), key=lambda item: item.getName()):
        centres = pin_centres(inst)
        if not centres:
            findings.check(False, f"macro {inst.getName()} has signal pins on routing layers", "pins_on_tracks")
            continue
        on_track = 0
        residues = {}
        for layer, axis, centre in centres:
            lines, origin, pitch = tracks(layer, axis)
            on_track += centre in lines
            residue = (layer.getName(), axis, (centre - origin) % pitch)
            residues[residue] = residues.get(residue, 0) + 1
        best = max(residues.values())
        findings.check(on_track >= best,
                       f"macro {inst.getName()}: {on_track} of {len(centres)} signal pins on the top's tracks"
                       f" (best origin {best})", "pins_on_tracks")


def check_tiles(block, tiles, notch, findings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    site_width, _ = site_size(block)
    placed = macros_of(block, tiles["master"])
    if len(placed) < 2:
        findings.check(False, f"{len(placed)} {tiles['master']} macros, no channel to measure",
                       "tile_channel")
        return

    # Channel from each tile to its nearest facing neighbour
    channels = {}
    for tile in placed:
        box = tile.getBBox()
        gaps = []
        for other in placed:
            if other is tile:
                continue
            neighbour = other.getBBox()
            if min(box.yMax(), neighbour.yMax()) > max(box.yMin(), neighbour.yMin()):
                gaps.append(max(neighbour.xMin() - box.xMax(), box.xMin() - neighbour.xMax()))
            elif min(box.xMax(), neighbour.xMax()) > max(box.xMin(), neighbour.xMin()):
                gaps.append(max(neighbour.yMin() - box.yMax(), box.yMin() - neighbour.yMax()))
        if gaps:
            channels[tile.getName()] = min(gaps)
    if not channels:
        findings.check(False, "no two tiles face each other", "tile_channel")
        return
    widest = max(channels.values())
    limit = round(tiles["max_channel_um"] * dbu)
    print(f"FIGURE tile_channel_um {widest / dbu:.2f}")
    listing = " ".join(f"{name} {gap / dbu:.2f}" for name, gap in sorted(channels.items()))
    findings.check(min(channels.values()) > 0 and widest <= limit,
                   f"tile channels ({listing} um) within 0 to {limit / dbu:g} um", "tile_channel")

    # The die and the notch corner are rounded up to the site grid, so the gap
    # to the east edge may come out short of the stated one by less than a site.
    gap = round(tiles["edge_gap_um"] * dbu)
    short = []
    least = None
    for tile in placed:
        box = tile.getBBox()
        edges = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
        if notch is not None and box.yMin() < notch[3]:
            edges["notch"] = box.xMin() - notch[2]
        for edge, distance in edges.items():
            least = distance if least is None else min(least, distance)
            if distance <= gap - site_width:
                short.append(f"{tile.getName()} {edge} {distance / dbu:.2f}")
    findings.check(not short, f"tiles at least {gap / dbu:g} um from the notch and the east and west edges"
                   f" (least {least / dbu:.2f} um)" + (f", not {', '.join(short)}" if short else ""))


def check_tile_pins(block, wanted, notch, findings):
    """Each tile's signal pins on the stated side of the tile and within a stated x range,
    given as 'notch' (the notch's east edge) or the name of another macro (its east edge)."""
    dbu = block.getDbUnitsPerMicron()
    for name, rule in sorted(wanted.items()):
        inst = block.findInst(name)
        if inst is None:
            findings.check(False, f"tile {name} is placed", "tile_pins")
            continue
        tile = inst.getBBox()
        boxes = [iterm.getBBox() for iterm in inst.getITerms()
                 if iterm.getSigType() in ("SIGNAL", "CLOCK") and iterm.getNet() is not None]
        if not boxes:
            findings.check(False, f"tile {name} has connected signal pins", "tile_pins")
            continue
        low = min(box.xMin() for box in boxes)
        high = max(box.xMax() for box in boxes)
        if rule["side"] == "south":
            on_side = all(box.yMin() - tile.yMin() < dbu for box in boxes)
        elif rule["side"] == "north":
            on_side = all(tile.yMax() - box.yMax() < dbu for box in boxes)
        else:
            raise SystemExit(f"unknown tile pin side {rule['side']}")

        def edge(reference):
            if reference == "notch":
                if notch is None:
                    raise SystemExit("tile pin rule names the notch, which this design has not")
                return notch[2]
            other = block.findInst(reference)
            if other is None:
                raise SystemExit(f"tile pin rule names {reference}, which is not placed")
            return other.getBBox().xMax()

        inside = True
        bounds = []
        if "end" in rule:
            limit = round(rule["within_um"] * dbu)
            if rule["end"] == "west":
                inside = high - tile.xMin() <= limit
            elif rule["end"] == "east":
                inside = tile.xMax() - low <= limit
            else:
                raise SystemExit(f"unknown tile pin end {rule['end']}")
            bounds.append(f"within {rule['within_um']:g} um of its {rule['end']} end")
        if "x_max" in rule:
            inside = inside and high <= edge(rule["x_max"])
            bounds.append(f"west of {rule['x_max']}")
        if "x_min" in rule:
            inside = inside and low >= edge(rule["x_min"])
            bounds.append(f"east of {rule['x_min']}")
        findings.check(on_side and inside,
                       f"{name} pins on its {rule['side']} edge from {low / dbu:.2f} to {high / dbu:.2f} um, "
                       + " and ".join(bounds), "tile_pins")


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


def pin_index(template, name):
    prefix, suffix = template.split("{}")
    match = re.fullmatch(re.escape(prefix) + r"(\d+)" + re.escape(suffix), name)
    return int(match.group(1)) if match else None


def trace_chain(block, scan_in, scan_out, scan):
    """Walks back from scan_out through buffers, scan flops and hardened blocks to scan_in."""
    blocks = scan.get("through_blocks")
    bterm = block.findBTerm(scan_out)
    if bterm is None:
        return [], [], f"port {scan_out} not found"
    net = bterm.getNet()
    flops = []
    passed = []
    seen = set()
    while net is not None:
        if any(bterm.getName() == scan_in for bterm in net.getBTerms()):
            return flops, passed, None
        driver = driver_of(net)
        if driver is None:
            return flops, passed, f"net {net.getName()} has no driver and reaches no scan input"
        inst = driver.getInst()
        key = (inst.getName(), driver.getMTerm().getName())
        if key in seen:
            return flops, passed, f"loop at {inst.getName()}"
        seen.add(key)
        master = inst.getMaster()
        data = inst.findITerm(scan["data_pin"])
        if blocks and master.getName() == blocks["master"]:
            index = pin_index(blocks["scan_out"], driver.getMTerm().getName())
            source = inst.findITerm(blocks["scan_in"].format(index)) if index is not None else None
            if source is None:
                return flops, passed, f"{inst.getName()} pin {driver.getMTerm().getName()} breaks the chain"
            passed.append((inst.getName(), index))
            net = source.getNet()
        elif data is not None:
            flops.append(inst.getName())
            net = data.getNet()
        elif any(fnmatch.fnmatchcase(master.getName(), pattern) for pattern in scan["through_cells"]):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
        else:
            return flops, passed, f"{inst.getName()} ({master.getName()}) breaks the chain"
    return flops, passed, "chain ends on an unconnected pin"


def check_scan(block, targets, findings):
    scan = targets["scan"]
    blocks = scan.get("through_blocks")
    through = set(scan.get("chains_through_blocks", []))
    lengths = {}
    used = []
    for index in range(scan["chains"]):
        scan_in = scan["scan_in"].format(index)
        scan_out = scan["scan_out"].format(index)
        flops, passed, problem = trace_chain(block, scan_in, scan_out, scan)
        if problem:
            findings.check(False, f"chain {scan_in} to {scan_out}: {problem}")
            continue
        lengths[index] = len(flops)
        used += passed
        last = flops[0] if flops else ""
        forbidden = [pattern for pattern in scan.get("forbidden_ends", [])
                     if fnmatch.fnmatchcase(last, pattern)]
        wanted = 1 if index in through else 0
        route = "".join(f", through {name} chain {chain}" for name, chain in reversed(passed))
        findings.check(len(flops) > 0 and not forbidden and len(passed) == wanted,
                       f"chain {scan_in} to {scan_out}: {len(flops)} flops{route}, last flop {last}")
    extra = block.findBTerm(scan["scan_in"].format(scan["chains"]))
    findings.check(extra is None and len(lengths) == scan["chains"],
                   f"{len(lengths)} chains against {scan['chains']}")

    # every chain of every hardened block joined exactly once
    if blocks:
        expected = sorted((inst.getName(), chain) for inst in macros_of(block, blocks["master"])
                          for chain in range(blocks["chains"]))
        findings.check(sorted(used) == expected,
                       f"{len(used)} of {len(expected)} {blocks['master']} chains joined into the top's chains")

    for group in scan.get("balanced_groups", [list(range(scan["chains"]))]):
        found = [lengths[index] for index in group if index in lengths]
        if found:
            findings.check(max(found) - min(found) <= scan["max_length_difference"],
                           f"chain lengths {found} within {scan['max_length_difference']} of each other")
    scan_flops = sum(1 for inst in block.getInsts() if inst.findITerm(scan["data_pin"]) is not None)
    findings.check(scan_flops == sum(lengths.values()),
                   f"{scan_flops} scan flops, {sum(lengths.values())} on chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--stage", choices=("floorplan", "placed", "final"), default="placed",
                        help="floorplan: no chains yet; final: utilization is judged")
    args = parser.parse_args()

    targets = json.load(open(args.targets))
    settings = read_settings(args.config)
    pending = read_pending(args.pending)
    database = odb.read_db(odb.dbDatabase.create(), args.odb)
    if database is None or database.getChip() is None:
        raise SystemExit(f"cannot read {args.odb}")
    block = database.getChip().getBlock()
    if block.getName() != targets["design"]:
        raise SystemExit(f"{args.odb} holds {block.getName()}, not {targets['design']}")

    findings = Findings(pending, targets["pending_key"])
    check_outline(block, settings, targets, findings, args.stage == "final")
    notch = check_notch(block, targets, findings, args.stage == "floorplan")
    check_pins(block, targets, notch, findings)
    check_macros(block, targets, notch, findings)
    check_layers(block, settings, targets, findings)
    if args.stage == "floorplan":
        print("NOT CHECKED  scan chains, which are stitched after global placement")
    else:
        check_scan(block, targets, findings)
    findings.notes()

    print(f"check_floorplan: {findings.failures} failed, {findings.open} open")
    sys.exit(1 if findings.failures else 0)


if __name__ == "__main__":
    main()
