"""Small layout picture of a placed level: macros, partitions and cell density, written as an indexed PNG."""
import os
import struct
import sys
import zlib

import odb
import openroad

WIDTH = int(os.environ.get("PICTURE_WIDTH", "640"))

PALETTE = [
    (12, 12, 20),      # empty core
    (60, 60, 70),      # die margin
    (205, 235, 150),   # SRAM macro
    (120, 170, 230),   # hardened partition
    (230, 60, 90),     # pin
]
# cell density shades follow the fixed colours
DENSITY_SHADES = 8
for shade in range(DENSITY_SHADES):
    level = 70 + shade * (185 // (DENSITY_SHADES - 1))
    PALETTE.append((level, level, level))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    palette = b"".join(bytes(colour) for colour in PALETTE)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    database, out = sys.argv[1], sys.argv[2]
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(database)
    block = design.getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = [1] * (WIDTH * height)
    core = block.getCoreArea()

    def box(rect_x0, rect_y0, rect_x1, rect_y1):
        x0 = max(0, int((rect_x0 - die.xMin()) * scale))
        x1 = min(WIDTH, max(x0 + 1, int((rect_x1 - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - rect_y1) * scale))
        y1 = min(height, max(y0 + 1, int((die.yMax() - rect_y0) * scale)))
        return x0, y0, x1, y1

    def fill(bounds, colour):
        x0, y0, x1, y1 = bounds
        for y in range(y0, y1):
            pixels[y * WIDTH + x0:y * WIDTH + x1] = [colour] * (x1 - x0)

    fill(box(core.xMin(), core.yMin(), core.xMax(), core.yMax()), 0)

    # cell area per pixel, as a shade
    density = [0.0] * (WIDTH * height)
    pixel_area = (1.0 / scale) ** 2
    for instance in block.getInsts():
        master = instance.getMaster()
        bounds = instance.getBBox()
        if master.isBlock():
            colour = 3 if master.getName().startswith("rdx_") else 2
            fill(box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()), colour)
            continue
        x = (bounds.xMin() + bounds.xMax()) // 2
        y = (bounds.yMin() + bounds.yMax()) // 2
        column = min(WIDTH - 1, int((x - die.xMin()) * scale))
        row = min(height - 1, int((die.yMax() - y) * scale))
        density[row * WIDTH + column] += (bounds.xMax() - bounds.xMin()) * (bounds.yMax() - bounds.yMin()) / pixel_area
    for index, value in enumerate(density):
        if value > 0 and pixels[index] == 0:
            pixels[index] = len(PALETTE) - DENSITY_SHADES + min(DENSITY_SHADES - 1, int(value * DENSITY_SHADES))

    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in port.getBPins():
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                fill((x0, y0, min(WIDTH, x1 + 1), min(height, y1 + 1)), 4)

    write_png(out, pixels, WIDTH, height)


main()
