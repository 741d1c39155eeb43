# ==========================================================================
# floorplan_faults.py : faulted top floorplans the check must reject
# ==========================================================================

import argparse
import json
import os
import subprocess
import sys

import odb

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def micron(block, value):
    return round(value * block.getDbUnitsPerMicron())


def move_pin(block, name, x, y):
    bterm = block.findBTerm(name)
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.getDX(), box.getDY()
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x, y, x + width, y + height)
    bpin.setPlacementStatus("FIRM")


def move_inst(inst, dx, dy, orientation=None):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    if orientation:
        inst.setOrient(orientation)
    x, y = inst.getLocation()
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus(status)


def notch_of(block):
    die = block.getDieArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMin() == die.xMin() and box.yMin() == die.yMin():
            return box
    raise SystemExit("no notch blockage in the database")


# --------------------------------------------------------------------------
# faults on the database
# --------------------------------------------------------------------------

def pin_far_along_notch(block):
    notch = notch_of(block)
    move_pin(block, "pix_tvalid", micron(block, 100.0), notch.yMax())


def pin_low_on_notch(block):
    notch = notch_of(block)
    move_pin(block, "pix_tuser", notch.xMax(), micron(block, 200.0))


def cell_in_notch(block):
    # fixed, so that the floorplan stage, which judges only fixed objects, sees it too
    # any logic cell, since the floorplan has no buffers yet
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE" and not inst.getName().startswith("TAP"):
            x, y = inst.getLocation()
            move_inst(inst, micron(block, 500.0) - x, micron(block, 500.0) - y)
            inst.setPlacementStatus("FIRM")
            return
    raise SystemExit("no logic cell to move into the notch")


def obstruction_removed(block):
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() == "TopMetal1":
            odb.dbObstruction_destroy(obstruction)
            return


def obstruction_on_chip_layer(block):
    notch = notch_of(block)
    layer = block.getTech().findLayer("TopMetal2")
    odb.dbObstruction_create(block, layer, notch.xMin(), notch.yMin(), notch.xMax(), notch.yMax())


def tile_channel_widened(block):
    move_inst(block.findInst("u_tile0"), -micron(block, 15.0), 0)


def tile_rotated(block):
    move_inst(block.findInst("u_tile2"), 0, 0, "MX")


def sram_in_halo(block):
    for inst in block.getInsts():
        if inst.getName().startswith("link\\[3\\]") and inst.getMaster().isBlock():
            move_inst(inst, 0, -micron(block, 110.0))
            return


def tile_pins_west(block):
    # R0 in place of MY puts the tile's pins at its west end, away from the corner region
    move_inst(block.findInst("u_tile3"), 0, 0, "R0")


def tile_off_track(block):
    # 0.16 um east takes every Metal4 pin of T0 off the top's tracks, as in run 20
    move_inst(block.findInst("u_tile0"), micron(block, 0.16), 0)


def tile_chain_cut(block):
    block.findInst("u_tile1").findITerm("scan_out[0]").disconnect()


def tile_chain_bypassed(block):
    # The top's segment goes straight to scan_out, so the tile chain is left out
    tile = block.findInst("u_tile3")
    segment = tile.findITerm("scan_in[1]").getNet()
    output = block.findBTerm("scan_out[7]")
    output.disconnect()
    output.connect(segment)


DATABASE_FAULTS = {
    "pin_far_along_notch": (pin_far_along_notch, "pins on the notch edges within"),
    "pin_low_on_notch": (pin_low_on_notch, "notch pins on the vertical edge"),
    "cell_in_notch": (cell_in_notch, "no cell or macro in the notch"),
    "obstruction_removed": (obstruction_removed, "obstruction on TopMetal1 covers the notch"),
    "obstruction_on_chip_layer": (obstruction_on_chip_layer, "no obstruction on TopMetal2"),
    "tile_channel_widened": (tile_channel_widened, "tile channels"),
    "tile_rotated": (tile_rotated, "macro u_tile2 fixed"),
    "sram_in_halo": (sram_in_halo, "macros at least 40 um"),
    "tile_pins_west": (tile_pins_west, "u_tile3 pins on its north edge"),
    "tile_off_track": (tile_off_track, "macro u_tile0: 0 of 243 signal pins on the top's tracks"),
    "tile_chain_cut": (tile_chain_cut, "chain scan_in[2] to scan_out[2]"),
    "tile_chain_bypassed": (tile_chain_bypassed, "fit_tile chains joined"),
}
# faults that need the chains, which exist only from global placement on
CHAIN_FAULTS = ("tile_chain_cut", "tile_chain_bypassed")


# --------------------------------------------------------------------------
# faults on the targets and the settings
# --------------------------------------------------------------------------

def pixel_pins_east(targets, settings):
    targets["pin_sides"]["notch"].remove("pix_*")
    targets["pin_sides"]["east"].append("pix_*")


def chip_layer_routed(targets, settings):
    settings.append("export MAX_ROUTING_LAYER = TopMetal2")


SETTING_FAULTS = {
    "pixel_pins_east": (pixel_pins_east, "signal pins on their stated sides"),
    "chip_layer_routed": (chip_layer_routed, "MAX_ROUTING_LAYER TopMetal2"),
}


def run_check(odb_path, targets_path, config_path, pending_path, expected, stage):
    command = ["openroad", "-no_init", "-threads", "2", "-exit", "-python",
               os.path.join(SCRIPTS, "check_floorplan.py"), "--odb", odb_path,
               "--targets", targets_path, "--config", config_path, "--pending", pending_path,
               "--stage", stage]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    caught = result.returncode == 1 and any(expected in line for line in failed)
    return caught, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    pending = os.path.join(args.out, "pending")
    open(pending, "w").close()
    results = {}

    for name, (inject, expected) in DATABASE_FAULTS.items():
        if args.stage == "floorplan" and name in CHAIN_FAULTS:
            print(f"not run  {name}: no chains before global placement")
            continue
        database = odb.read_db(odb.dbDatabase.create(), args.odb)
        if database is None or database.getChip() is None:
            raise SystemExit(f"cannot read {args.odb}")
        inject(database.getChip().getBlock())
        faulted = os.path.join(args.out, f"{name}.odb")
        odb.write_db(database, faulted)
        odb.dbDatabase.destroy(database)
        results[name] = run_check(faulted, args.targets, args.config, pending, expected, args.stage)
        os.remove(faulted)

    for name, (inject, expected) in SETTING_FAULTS.items():
        targets = json.load(open(args.targets))
        settings = open(args.config).read().splitlines()
        inject(targets, settings)
        targets_path = os.path.join(args.out, f"{name}.json")
        config_path = os.path.join(args.out, f"{name}.mk")
        json.dump(targets, open(targets_path, "w"), indent=2)
        open(config_path, "w").write("\n".join(settings) + "\n")
        results[name] = run_check(args.odb, targets_path, config_path, pending, expected, args.stage)

    missed = 0
    for name, (caught, failed) in results.items():
        print(f"{'caught' if caught else 'MISSED'}  {name}")
        for line in failed[:3]:
            print(f"        {line}")
        missed += not caught
    print(f"floorplan_faults: {len(results) - missed} of {len(results)} faults caught")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
