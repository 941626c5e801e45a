# Layout picture of a placed or routed database
#
# Run under openroad -python: draw_layout.py DATABASE PICTURE [UM_PER_PIXEL]
import struct
import sys
import zlib

import odb

MACRO = (70, 70, 160)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(row) for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database_path, picture_path = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 0.5

# Read the database
print(f"draw_layout: reading {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu / scale) + 1
height = int(die.dy() / dbu / scale) + 1
density = [[0.0] * width for _ in range(height)]
macro = [[False] * width for _ in range(height)]

# Accumulate cell area per pixel and mark macros
# Fill, tap and end cells are left out, so that a routed layout shows its logic as a placed one does.
for instance in block.getInsts():
    box = instance.getBBox()
    x0, y0 = box.xMin() / dbu / scale, box.yMin() / dbu / scale
    x1, y1 = box.xMax() / dbu / scale, box.yMax() / dbu / scale
    if instance.getMaster().getType() == "BLOCK":
        for y in range(int(y0), min(height, int(y1) + 1)):
            for x in range(int(x0), min(width, int(x1) + 1)):
                macro[y][x] = True
        continue
    if instance.getMaster().isFiller() or instance.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    x, y = int((x0 + x1) / 2), int((y0 + y1) / 2)
    if 0 <= x < width and 0 <= y < height:
        density[y][x] += (x1 - x0) * (y1 - y0)

# Shade cells red by density, north up
pixels = []
for y in range(height - 1, -1, -1):
    row = []
    for x in range(width):
        if macro[y][x]:
            row.extend(MACRO)
        else:
            shade = int(255 * (1.0 - min(1.0, density[y][x])))
            row.extend((255, shade, shade) if density[y][x] else BACKGROUND)
    pixels.append(row)

write_png(picture_path, width, height, pixels)
print(f"draw_layout: wrote {picture_path}, {width} x {height} pixels")
