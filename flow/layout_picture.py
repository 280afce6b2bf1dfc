# Layout picture by unit

import argparse
import re
import struct
import sys
import zlib

import numpy
import odb

# Colour and legend label of each unit
UNITS = [
    ("u_canceller_x", (230, 25, 75), "CANCELLER X"),
    ("u_canceller_y", (245, 130, 48), "CANCELLER Y"),
    ("u_halfband_x", (60, 180, 75), "HALFBAND X"),
    ("u_halfband_y", (170, 255, 195), "HALFBAND Y"),
    ("u_freq_detector", (0, 130, 200), "DETECTOR"),
    ("u_mixer_x", (145, 30, 180), "MIXER X"),
    ("u_mixer_y", (240, 50, 230), "MIXER Y"),
    ("u_nco", (255, 225, 25), "NCO"),
    ("u_adc_fifo", (70, 240, 240), "ADC FIFO"),
    ("u_loop_filter", (128, 0, 0), "LOOP FILTER"),
    ("u_snapshot", (0, 128, 128), "SNAPSHOT"),
    ("u_regs", (170, 110, 40), "REGS"),
    ("u_cfg_bridge", (128, 128, 0), "CFG BRIDGE"),
    ("u_axi_slave", (255, 215, 180), "AXI SLAVE"),
]
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
PHYSICAL = (215, 215, 215)
TEXT = (0, 0, 0)
ECO_CELL = (0, 0, 0)
ECO_NET = (255, 0, 0)

# 3 x 5 glyphs of the legend, one string of three pixels a row
GLYPHS = {
    "A": ["010", "101", "111", "101", "101"], "B": ["110", "101", "110", "101", "110"],
    "C": ["011", "100", "100", "100", "011"], "D": ["110", "101", "101", "101", "110"],
    "E": ["111", "100", "110", "100", "111"], "F": ["111", "100", "110", "100", "100"],
    "G": ["011", "100", "101", "101", "011"], "H": ["101", "101", "111", "101", "101"],
    "I": ["111", "010", "010", "010", "111"], "L": ["100", "100", "100", "100", "111"],
    "M": ["101", "111", "111", "101", "101"], "N": ["110", "101", "101", "101", "101"],
    "O": ["010", "101", "101", "101", "010"], "P": ["110", "101", "110", "100", "100"],
    "R": ["110", "101", "110", "101", "101"], "S": ["011", "100", "010", "001", "110"],
    "T": ["111", "010", "010", "010", "010"], "V": ["101", "101", "101", "101", "010"],
    "X": ["101", "101", "010", "101", "101"], "Y": ["101", "101", "010", "010", "010"],
    " ": ["000", "000", "000", "000", "000"],
}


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
    parser.add_argument("--eco-cells", help="file of cell names to mark as an ECO's")
    parser.add_argument("--eco-nets", help="file of net names whose wires to mark as an ECO's")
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
    palette = [BACKGROUND, CORE, OTHER, MACRO, PHYSICAL, TEXT, ECO_CELL, ECO_NET] + [colour for _, colour, _ in UNITS]
    unit_index = {name: 8 + index for index, (name, _, _) in enumerate(UNITS)}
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

    # Mark an ECO's wires, then its cells, each cell with a margin so that it shows
    marks = []
    if arguments.eco_nets:
        names = open(arguments.eco_nets).read().split()
        segments = 0
        for name in names:
            net = block.findNet(name)
            if net is None:
                sys.exit(f"layout_picture: no net {name}")
            if net.getWire() is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                item = odb.dbWirePathShape()
                while paths.getNextShape(item):
                    if not item.shape.isVia():
                        fill(item.shape.getBox(), 7)
                        segments += 1
        marks.append((7, "ECO NETS"))
        print(f"layout_picture: {segments} wire segments of {len(names)} ECO nets marked")
    if arguments.eco_cells:
        names = open(arguments.eco_cells).read().split()
        margin = int(round(1 / scale))
        for name in names:
            inst = block.findInst(name)
            if inst is None:
                sys.exit(f"layout_picture: no cell {name}")
            box = inst.getBBox()
            fill(odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin), 6)
        marks.append((6, "ECO CELLS"))
        print(f"layout_picture: {len(names)} ECO cells marked")

    # Add the legend below the layout
    entries = [(unit_index[name], label) for name, _, label in UNITS] + [(3, "MACRO"), (2, "OTHER")] + marks
    dot = 3
    columns = 4
    column_width = arguments.width // columns
    row_height = 9 * dot
    legend = numpy.zeros((row_height * -(-len(entries) // columns) + dot, arguments.width), dtype=numpy.uint8)
    for position, (index, label) in enumerate(entries):
        top = (position // columns) * row_height + 2 * dot
        left = (position % columns) * column_width + 2 * dot
        legend[top:top + 5 * dot, left:left + 5 * dot] = index
        x = left + 8 * dot
        for character in label:
            for row, bits in enumerate(GLYPHS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        y = top + row * dot
                        legend[y:y + dot, x + column * dot:x + (column + 1) * dot] = 5
            x += 4 * dot
    pixels = numpy.vstack([pixels, legend[::-1]])

    write_png(arguments.png, pixels, palette)
    print(f"layout_picture: {placed} instances drawn in {arguments.png} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
