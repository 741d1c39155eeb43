# ==========================================================================
# layout_image.py : picture of the placed top level
# ==========================================================================

import os
import struct
import sys
import zlib

import odb

# The GUI cannot write images without a display, so the picture is drawn
# here: cell density in grey, tiles, SRAMs, blockages and pins.
WIDTH = 900

TILE = (70, 110, 190)
LINE_SRAM = (60, 150, 80)
SPOT_SRAM = (200, 140, 40)
BLOCKAGE = (205, 205, 205)
PIN = (210, 30, 30)
OUTLINE = (0, 0, 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    database = odb.read_db(odb.dbDatabase.create(), os.environ["PLACED_DB"])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray([255] * (WIDTH * height * 3))

    def fill(box, colour, frame=None):
        x0 = max(0, int((box[0] - die.xMin()) * scale))
        x1 = min(WIDTH - 1, int((box[2] - die.xMin()) * scale))
        y0 = max(0, int((box[1] - die.yMin()) * scale))
        y1 = min(height - 1, int((box[3] - die.yMin()) * scale))
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * WIDTH
            for x in range(x0, x1 + 1):
                edge = frame and (x in (x0, x1) or y in (y0, y1))
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(frame if edge else colour)

    for blockage in block.getBlockages():
        box = blockage.getBBox()
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), BLOCKAGE)

    # standard cell density, one bin per pixel
    density = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        key = (int((box.xMin() - die.xMin()) * scale), int((box.yMin() - die.yMin()) * scale))
        density[key] = density.get(key, 0) + master.getWidth() * master.getHeight()
    bin_area = (1.0 / scale) ** 2
    for (x, y), area in density.items():
        if 0 <= x < WIDTH and 0 <= y < height:
            level = int(255 - 200 * min(1.0, area / bin_area))
            offset = ((height - 1 - y) * WIDTH + x) * 3
            pixels[offset:offset + 3] = bytes((level, level, level))

    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        name = master.getName()
        colour = TILE if name == "fit_tile" else SPOT_SRAM if "_2P_" in name else LINE_SRAM
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), colour, OUTLINE)

    mark = int(2 / scale)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                cx = (box.xMin() + box.xMax()) // 2
                cy = (box.yMin() + box.yMax()) // 2
                fill((cx - mark, cy - mark, cx + mark, cy + mark), PIN)

    # die outline
    for x in (0, WIDTH - 1):
        for y in range(height):
            pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(OUTLINE)
    for y in (0, height - 1):
        for x in range(WIDTH):
            pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(OUTLINE)

    write_png(os.environ["PLACED_IMAGE"], pixels, WIDTH, height)
    print(f"layout_image: {WIDTH} x {height} pixels in {os.environ['PLACED_IMAGE']}")


if __name__ == "__main__":
    sys.exit(main())
