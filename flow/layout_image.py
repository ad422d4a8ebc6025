# Layout picture
# Run as: openroad -python flow/layout_image.py DATABASE PICTURE.png [CHANGES]
# CHANGES lists cells of an ECO as "added NAME MASTER" lines; they are marked.
import struct
import sys
import zlib

import odb

WIDTH = 1000

# Colours by top-level unit
UNIT_COLOURS = {
    "u_input": (230, 159, 0),
    "u_error": (213, 94, 0),
    "u_pi": (204, 121, 167),
    "u_sum": (0, 114, 178),
    "u_output": (86, 180, 233),
    "u_comb": (0, 158, 115),
    "u_ff": (240, 228, 66),
    "u_polar": (150, 100, 200),
    "u_turn": (120, 120, 120),
    "u_capture": (170, 110, 60),
    "u_event_rx": (200, 60, 60),
    "u_apb": (60, 60, 200),
    "u_config": (100, 160, 160),
}
OTHER = (180, 180, 180)
MACRO_FILL = (205, 220, 240)
MACRO_EDGE = (40, 60, 110)
BACKGROUND = (255, 255, 255)
MARK = (230, 0, 120)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def unit_of(name):
    head = name.split(".")[0].split("/")[0].lstrip("\\")
    return UNIT_COLOURS.get(head, OTHER)


def main():
    database_path, picture_path = sys.argv[1], sys.argv[2]
    marked = set()
    if len(sys.argv) > 3:
        for line in open(sys.argv[3]):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "added":
                marked.add(fields[1])
        if not marked:
            sys.exit(f"layout_image: {sys.argv[3]} lists no added cell")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    print(f"layout_image: die {die.dx() / block.getDbUnitsPerMicron():.1f} x "
          f"{die.dy() / block.getDbUnitsPerMicron():.1f} um, picture {WIDTH} x {height}", flush=True)

    # Accumulate cell area per bin, and the flops' units per bin
    bin_size = 8
    columns = WIDTH // bin_size + 1
    lines = height // bin_size + 1
    area = [[0.0] * columns for _ in range(lines)]
    colour_sum = [[[0.0, 0.0, 0.0, 0.0] for _ in range(columns)] for _ in range(lines)]
    macros = []
    bin_area = (bin_size / scale) ** 2
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            macros.append((inst.getName(), box))
            continue
        if master.isFiller() or not inst.isPlaced():
            continue
        x = int(((box.xMin() + box.xMax()) // 2 - die.xMin()) * scale) // bin_size
        y = (height - 1 - int(((box.yMin() + box.yMax()) // 2 - die.yMin()) * scale)) // bin_size
        if not (0 <= x < columns and 0 <= y < lines):
            continue
        area[y][x] += box.getDX() * box.getDY() / bin_area
        if master.isSequential():
            colour = unit_of(inst.getName())
            for channel in range(3):
                colour_sum[y][x][channel] += colour[channel]
            colour_sum[y][x][3] += 1.0

    # Shade each bin by its flops' unit colour and its cell density
    rows = []
    for y in range(height):
        row = []
        for x in range(WIDTH):
            cell_bin = area[y // bin_size][x // bin_size]
            flops = colour_sum[y // bin_size][x // bin_size]
            if cell_bin <= 0.0:
                row.extend(BACKGROUND)
                continue
            density = min(1.0, cell_bin)
            mean = [flops[c] / flops[3] for c in range(3)] if flops[3] else OTHER
            for channel in range(3):
                row.append(int(BACKGROUND[channel] + (mean[channel] - BACKGROUND[channel]) * density))
        rows.append(row)

    # Draw the macros over the cells
    for _, box in macros:
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
        y1 = height - 1 - int((box.yMin() - die.yMin()) * scale)
        y0 = max(0, height - 1 - int((box.yMax() - die.yMin()) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                edge = y in (y0, y1) or x in (x0, x1)
                rows[y][3 * x:3 * x + 3] = MACRO_EDGE if edge else MACRO_FILL

    # Mark the cells of the ECO
    found = 0
    for name in sorted(marked):
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"layout_image: marked cell {name} is not in {database_path}")
        box = inst.getBBox()
        x = int(((box.xMin() + box.xMax()) // 2 - die.xMin()) * scale)
        y = height - 1 - int(((box.yMin() + box.yMax()) // 2 - die.yMin()) * scale)
        for row in range(max(0, y - 1), min(height, y + 2)):
            for column in range(max(0, x - 1), min(WIDTH, x + 2)):
                rows[row][3 * column:3 * column + 3] = MARK
        found += 1
    if marked:
        print(f"layout_image: {found} cells of the ECO marked", flush=True)

    # Frame the die
    for x in range(WIDTH):
        rows[0][3 * x:3 * x + 3] = (0, 0, 0)
        rows[height - 1][3 * x:3 * x + 3] = (0, 0, 0)
    for y in range(height):
        rows[y][0:3] = (0, 0, 0)
        rows[y][3 * (WIDTH - 1):3 * WIDTH] = (0, 0, 0)

    write_png(picture_path, WIDTH, height, rows)
    print(f"layout_image: wrote {picture_path} with {len(macros)} macros", flush=True)

    # Write labels and a legend for ImageMagick's draw
    draw = ["font-size 15", "fill black"]
    for name, box in macros:
        label = name.replace("\\", "").split(".")[-2]
        x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
        y = height - 1 - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale)
        draw.append(f"text {x - 4 * len(label)},{y + 5} '{label}'")
    entries = list(UNIT_COLOURS.items()) + [("other cells", OTHER)]
    if marked:
        entries.append(("ECO cells", MARK))
    for index, (unit, colour) in enumerate(entries):
        x = 10 + (index % 7) * 140
        y = height + 12 + (index // 7) * 26
        draw.append("fill rgb({},{},{})".format(*colour))
        draw.append(f"rectangle {x},{y} {x + 16},{y + 16}")
        draw.append("fill black")
        draw.append(f"text {x + 22},{y + 14} '{unit}'")
    with open(picture_path + ".mvg", "w") as out:
        out.write("\n".join(draw) + "\n")
    print(f"layout_image: wrote {picture_path}.mvg with {len(macros)} labels and {len(entries)} legend entries", flush=True)


main()
