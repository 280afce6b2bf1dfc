# Layout picture by unit

import argparse
import re
import struct
import sys
import zlib

import numpy
import odb

# Colour of each unit
UNITS = [
    ("u_canceller_x", (230, 25, 75)),
    ("u_canceller_y", (245, 130, 48)),
    ("u_halfband_x", (60, 180, 75)),
    ("u_halfband_y", (170, 255, 195)),
    ("u_freq_detector", (0, 130, 200)),
    ("u_mixer_x", (145, 30, 180)),
    ("u_mixer_y", (240, 50, 230)),
    ("u_nco", (255, 225, 25)),
    ("u_adc_fifo", (70, 240, 240)),
    ("u_loop_filter", (128, 0, 0)),
    ("u_snapshot", (0, 128, 128)),
    ("u_regs", (170, 110, 40)),
    ("u_cfg_bridge", (128, 128, 0)),
    ("u_axi_slave", (255, 215, 180)),
]
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
PHYSICAL = (215, 215, 215)


def write_png(path, pixels, palette):
    height, width = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of hfe coloured by unit.")
    parser.add_argument("odb", help="placed database")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    arguments = parser.parse_args()

    # Read the database
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"layout_picture: {arguments.odb} holds no design")
    die = block.getDieArea()
    core = block.getCoreArea()
    if die.dx() == 0 or die.dy() == 0:
        sys.exit(f"layout_picture: {arguments.odb} has no die area")
    scale = arguments.width / die.dx()
    height = max(1, round(die.dy() * scale))

    # Set up the palette
    palette = [BACKGROUND, CORE, OTHER, MACRO, PHYSICAL] + [colour for _, colour in UNITS]
    unit_index = {name: 5 + index for index, (name, _) in enumerate(UNITS)}
    pixels = numpy.zeros((height, arguments.width), dtype=numpy.uint8)

    def fill(box, index):
        x0 = int((box.xMin() - die.xMin()) * scale)
        y0 = int((box.yMin() - die.yMin()) * scale)
        x1 = max(x0 + 1, int(round((box.xMax() - die.xMin()) * scale)))
        y1 = max(y0 + 1, int(round((box.yMax() - die.yMin()) * scale)))
        pixels[y0:y1, x0:x1] = index

    # Draw the core, then the cells, then the macros on top
    fill(core, 1)
    macros = []
    placed = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        placed += 1
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
            fill(inst.getBBox(), 4)
            continue
        unit = re.match(r"(u_[A-Za-z0-9_]+?)[./]", inst.getName())
        fill(inst.getBBox(), unit_index.get(unit.group(1), 2) if unit else 2)
    for inst in macros:
        fill(inst.getBBox(), 3)
    if placed == 0:
        sys.exit(f"layout_picture: no placed instance in {arguments.odb}")

    write_png(arguments.png, pixels, palette)
    print(f"layout_picture: {placed} instances drawn in {arguments.png} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
