import argparse
import glob
import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

# drawing order, bottom first: layers, colour, opacity
STYLE = [
    (["BOUNDARY"], 0x283040, 1.0),
    (["macro"], 0x584830, 1.0),
    (["Active"], 0xa8b4c8, 1.0),
    (["M1"], 0x98a8c8, 0.1),
    (["M2"], 0x5080e0, 0.15),
    (["V2", "M3"], 0x40c070, 0.35),
    (["V3", "M4"], 0xe8c838, 0.35),
    (["V4", "M5"], 0xf07838, 0.3),
    (["V5", "M6"], 0xe058e0, 0.3),
    (["V6", "M7"], 0x50d8f8, 0.4),
]

# used where the platform has no layer properties file
LAYER_NUMBERS = {
    "BOUNDARY": 100, "Active": 11, "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
    "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65,
}

MACRO_LAYER = 1000
SAMPLES = 3
PNG_LIMIT = 300000
BACKGROUND = 0x101014
SEPARATOR = 0xf0f0f0


def read_layer_numbers(platform):
    numbers = {name: (layer, 0) for name, layer in dict(LAYER_NUMBERS, macro=MACRO_LAYER).items()}
    for path in glob.glob(os.path.join(platform, "KLayout", "*.lyp")):
        with open(path) as handle:
            for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\w+) drawing</name>", handle.read()):
                numbers[name] = (int(layer), int(datatype))
    return numbers


def colour_of(value):
    return numpy.array([value >> 16, (value >> 8) & 0xFF, value & 0xFF], float)


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def encode_png(rgb, count):
    height, width, _ = rgb.shape

    # palette of the most common colours at 4 bits a channel, the rest mapped to the nearest
    pixels = rgb.reshape(-1, 3).astype(int)
    bins = (pixels[:, 0] >> 4) << 8 | (pixels[:, 1] >> 4) << 4 | pixels[:, 2] >> 4
    counts = numpy.bincount(bins, minlength=4096)
    common = numpy.argsort(counts)[::-1][:count]
    colours = numpy.array([numpy.bincount(bins, pixels[:, channel], 4096)[common] for channel in range(3)]).T
    colours = colours / numpy.maximum(counts[common], 1)[:, None]
    centres = numpy.indices((16, 16, 16)).reshape(3, -1).T * 16 + 8
    indices = ((centres[:, None, :] - colours[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)[bins]
    indices[(pixels == colour_of(SEPARATOR)).all(axis=1)] = len(colours)
    colours = numpy.vstack([colours.round(), colour_of(SEPARATOR)]).astype(numpy.uint8)
    rows = indices.astype(numpy.uint8).reshape(height, width)
    raw = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), rows]).tobytes()

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours.tobytes()) + \
        chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--segments", type=int, default=0)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
        fail(f"{arguments.gds} is missing or empty")
    view = lay.LayoutView()
    for name in ("text-visible", "ghost-cells-visible", "grid-visible", "grid-show-ruler"):
        view.set_config(name, "false")
    view.set_config("background-color", "#000000")
    view.set_config("drawing-workers", "1")
    try:
        view.load_layout(arguments.gds, False)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    cell = view.active_cellview().cell
    if cell is None or cell.bbox().empty():
        fail(f"{arguments.gds} has no top cell with shapes")
    view.max_hier()

    # the SRAM macros are empty cells in the GDS, and their outlines are taken from the LEF
    platform = os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/asap7")
    layout = view.active_cellview().layout()
    macro_layer = layout.layer(MACRO_LAYER, 0)
    for macro in layout.each_cell():
        lef = os.path.join(platform, "lef", macro.name + ".lef")
        if macro.is_empty() and os.path.exists(lef):
            with open(lef) as handle:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
            if size:
                macro.shapes(macro_layer).insert(db.DBox(0, 0, float(size[1]), float(size[2])))

    # each layer draws its own bit, and transparent layers are or-ed, so coverage can be read back per layer
    view.clear_layers()
    numbers = read_layer_numbers(platform)
    for bit, (names, colour, opacity) in enumerate(STYLE):
        for name in names:
            properties = lay.LayerPropertiesNode()
            properties.source = "%d/%d@1" % numbers[name]
            properties.fill_color = 1 << bit
            properties.frame_color = 1 << bit
            properties.transparent = True
            view.insert_layer(view.end_layers(), properties)

    die = cell.dbbox()
    segments = arguments.segments
    if segments == 0:
        aspect = die.width() / die.height()
        segments = math.ceil(math.sqrt(aspect)) if aspect > 4 else 1
    slice_width = die.width() / segments
    width = arguments.width
    height = max(1, round(width * die.height() / slice_width))

    # slices west to east, stacked top to bottom
    parts = []
    for index in range(segments):
        left = die.left + index * slice_width
        target = db.DBox(left, die.bottom, left + slice_width, die.top)
        pixels = view.get_pixels_with_options(width * SAMPLES, height * SAMPLES, 1, 1, 0, target)
        masks = numpy.frombuffer(pixels.to_bytes()[8:], numpy.uint32).reshape(height * SAMPLES, width * SAMPLES)
        rgb = numpy.empty((height, width, 3))
        rgb[:] = colour_of(BACKGROUND)
        for bit, (names, colour, opacity) in enumerate(STYLE):
            covered = ((masks >> bit) & 1).reshape(height, SAMPLES, width, SAMPLES).mean(axis=(1, 3))
            alpha = opacity * covered[:, :, None]
            rgb = rgb * (1 - alpha) + colour_of(colour) * alpha
        parts.append(rgb.round().astype(numpy.uint8))
    if all((part == parts[0][0, 0]).all() for part in parts):
        fail(f"the picture of {arguments.gds} is blank")

    separator = numpy.full((2, width, 3), colour_of(SEPARATOR), numpy.uint8)
    picture = numpy.vstack([block for part in parts for block in (separator, part)][1:])
    for count in (64, 32, 16):
        data = encode_png(picture, count)
        if len(data) < PNG_LIMIT:
            break
    with open(arguments.png, "wb") as handle:
        handle.write(data)


main()
