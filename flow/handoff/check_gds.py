# ==========================================================================
# check_gds.py : the top GDS carries the tile and SRAM layouts
# ==========================================================================

import sys

import pya

faults = []


def shape_counts(layout, cell, recursive=True):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if recursive:
            total = 0
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                total += 1
                shapes.next()
        else:
            total = cell.shapes(index).size()
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


# --------------------------------------------------------------------------
# layouts
# --------------------------------------------------------------------------

top_layout = pya.Layout()
top_layout.read(top_gds)
tile_layout = pya.Layout()
tile_layout.read(tile_gds)

top_cells = [cell.name for cell in top_layout.top_cells()]
if top_cells != ["localizer"]:
    faults.append(f"top cells of {top_gds} are {top_cells}, not localizer alone")
tile_cells = [cell.name for cell in tile_layout.top_cells()]
if tile_cells != ["fit_tile"]:
    faults.append(f"top cells of {tile_gds} are {tile_cells}, not fit_tile alone")

# --------------------------------------------------------------------------
# tile copies
# --------------------------------------------------------------------------

top = top_layout.cell("localizer")
merged_tile = top_layout.cell("fit_tile")
if top is None or merged_tile is None:
    faults.append("no localizer cell, or no fit_tile cell inside it")
else:
    copies = sum(1 for instance in top.each_inst() if instance.cell_index == merged_tile.cell_index())
    print(f"gds: {copies} fit_tile instances in localizer")
    if copies != 4:
        faults.append(f"localizer places {copies} fit_tile cells, not 4")

    # The merge must bring in the whole routed tile, not an empty abstract. The
    # tile's own shapes and placements are compared, since the merge reads the
    # standard cells once from the kit and once from the tile GDS.
    tile = tile_layout.cell("fit_tile")
    merged_counts = shape_counts(top_layout, merged_tile, recursive=False)
    tile_counts = shape_counts(tile_layout, tile, recursive=False)
    print(f"gds: fit_tile holds {sum(merged_counts.values())} shapes and {merged_tile.child_instances()} "
          f"placements in the top, {sum(tile_counts.values())} and {tile.child_instances()} in its own GDS")
    if not merged_counts or merged_tile.child_instances() == 0:
        faults.append("the fit_tile cell in the top GDS is empty")
    elif merged_counts != tile_counts or merged_tile.child_instances() != tile.child_instances():
        layers = sorted(key for key in set(merged_counts) | set(tile_counts)
                        if merged_counts.get(key) != tile_counts.get(key))
        faults.append(f"fit_tile in the top differs from the tile GDS (layers {layers[:8]}, "
                      f"{merged_tile.child_instances()} and {tile.child_instances()} placements)")
    if merged_tile.bbox() != tile.bbox():
        faults.append(f"fit_tile outline {merged_tile.bbox()} in the top, {tile.bbox()} in the tile GDS")

    # standard cells drawn twice
    doubled = 0
    for child in tile.each_child_cell():
        name = tile_layout.cell(child).name
        merged_cell = top_layout.cell(name)
        if merged_cell is None:
            faults.append(f"the top GDS has no {name}")
            continue
        mine = sum(shape_counts(tile_layout, tile_layout.cell(child), recursive=False).values())
        theirs = sum(shape_counts(top_layout, merged_cell, recursive=False).values())
        if theirs == 0 and mine > 0:
            faults.append(f"{name} is empty in the top GDS")
        elif theirs != mine:
            doubled += 1
    if doubled:
        print(f"gds: note: {doubled} standard cells carry other shape counts in the top GDS than in the tile's")

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

for name, expected in (("RM_IHPSG13_1P_256x64_c2_bm_bist", 10), ("RM_IHPSG13_2P_256x32_c2_bm_bist", 4)):
    sram = top_layout.cell(name)
    if sram is None or top is None:
        faults.append(f"no {name} cell in the top GDS")
        continue
    copies = sum(1 for instance in top.each_inst() if instance.cell_index == sram.cell_index())
    shapes = sum(shape_counts(top_layout, sram).values())
    print(f"gds: {copies} {name} instances, {shapes} shapes each")
    if copies != expected or shapes == 0:
        faults.append(f"{name}: {copies} instances of {shapes} shapes, expected {expected} with layout")

for fault in faults:
    print(f"FAIL gds: {fault}")
print("gds: done" if not faults else "gds: failed")
sys.exit(1 if faults else 0)
