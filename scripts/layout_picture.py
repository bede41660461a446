# Layout picture of a placed database
#
# Run as: openroad -python -exit -no_splash scripts/layout_picture.py IN.odb OUT.png [pixels] [PARTITION.odb ...]
# A partition database given after the size is drawn inside each of its
# instances, which must be unturned.
# Cells are drawn as a density map, SRAMs and partitions as grey blocks (an
# SRAM with a red edge on its pin side), and ports as red ticks on the die edge.

import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
long_side = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
partition_paths = sys.argv[4:]

print(f"Reading {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Read the partitions that are drawn inside their instances
partitions = {}
for path in partition_paths:
    print(f"Reading {path}")
    partition_database = odb.dbDatabase.create()
    odb.read_db(partition_database, path)
    partition_block = partition_database.getChip().getBlock()
    partitions[partition_block.getName()] = partition_block
die_width = die.xMax() - die.xMin()
die_height = die.yMax() - die.yMin()
scale = long_side / max(die_width, die_height)
width = max(1, int(die_width * scale))
height = max(1, int(die_height * scale))


def to_pixels(box):
    x1 = int((box.xMin() - die.xMin()) * scale)
    x2 = int((box.xMax() - die.xMin()) * scale)
    y1 = int((die.yMax() - box.yMax()) * scale)
    y2 = int((die.yMax() - box.yMin()) * scale)
    return max(0, x1), max(0, y1), min(width, max(x1 + 1, x2)), min(height, max(y1 + 1, y2))


class Shifted:
    # A box moved by a partition instance's origin
    def __init__(self, box, dx, dy):
        self.box = box
        self.dx = dx
        self.dy = dy

    def xMin(self):
        return self.box.xMin() + self.dx

    def xMax(self):
        return self.box.xMax() + self.dx

    def yMin(self):
        return self.box.yMin() + self.dy

    def yMax(self):
        return self.box.yMax() + self.dy


# Accumulate standard-cell area per pixel, inside drawn partitions too
density = numpy.zeros((height, width))
blocks = []
inner_blocks = []
for instance in block.getInsts():
    master = instance.getMaster()
    if not instance.isPlaced():
        continue
    if master.isBlock() and master.getName() in partitions:
        dx, dy = instance.getLocation()
        for inner in partitions[master.getName()].getInsts():
            inner_master = inner.getMaster()
            if inner_master.isBlock():
                inner_blocks.append((inner, dx, dy))
                continue
            x1, y1, x2, y2 = to_pixels(Shifted(inner.getBBox(), dx, dy))
            area = inner_master.getWidth() * inner_master.getHeight()
            density[y1:y2, x1:x2] += area / ((x2 - x1) * (y2 - y1))
        continue
    if master.isBlock():
        blocks.append((instance, 0, 0))
        continue
    x1, y1, x2, y2 = to_pixels(instance.getBBox())
    area = master.getWidth() * master.getHeight()
    density[y1:y2, x1:x2] += area / ((x2 - x1) * (y2 - y1))
blocks += inner_blocks
cell_count = sum(1 for instance in block.getInsts() if not instance.getMaster().isBlock())
print(f"  {cell_count} cells, {len(blocks)} blocks, {width} x {height} pixels")

# Shade the core, then the cells by density
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
core = block.getCoreArea()
x1, y1, x2, y2 = to_pixels(core)
image[y1:y2, x1:x2] = (236, 236, 236)
bin_size = max(1, int(round(2.0 * dbu * scale)))
rows = -(-height // bin_size)
columns = -(-width // bin_size)
padded = numpy.zeros((rows * bin_size, columns * bin_size))
padded[:height, :width] = density
coarse = padded.reshape(rows, bin_size, columns, bin_size).mean(axis=(1, 3))
smooth = numpy.kron(coarse, numpy.ones((bin_size, bin_size)))[:height, :width]
level = numpy.clip(smooth * scale * scale, 0.0, 1.0)
mask = level > 0
shade = numpy.stack([235 - 190 * level, 240 - 130 * level, 250 - 40 * level], axis=-1)
image[mask] = shade[mask].astype(numpy.uint8)

# Draw SRAMs and partitions, an SRAM with its pin edge
for instance, dx, dy in blocks:
    x1, y1, x2, y2 = to_pixels(Shifted(instance.getBBox(), dx, dy))
    image[y1:y2, x1:x2] = (150, 150, 150)
    image[y1:y1 + 1, x1:x2] = (60, 60, 60)
    image[y2 - 1:y2, x1:x2] = (60, 60, 60)
    image[y1:y2, x1:x1 + 1] = (60, 60, 60)
    image[y1:y2, x2 - 1:x2] = (60, 60, 60)
    pin_x = []
    if not instance.getMaster().getName().startswith("fakeram"):
        continue
    for term in instance.getITerms():
        if term.getMTerm().getSigType() != "SIGNAL":
            continue
        for pin in term.getMTerm().getMPins():
            for geometry in pin.getGeometry():
                pin_x.append(geometry.xMin())
                break
            break
    if pin_x:
        master_width = instance.getMaster().getWidth()
        left_side = sum(1 for x in pin_x if x < master_width / 2) > len(pin_x) / 2
        orient = instance.getOrient()
        mirrored = orient in ("MY", "R180", "MXR90")
        on_left = left_side != mirrored
        edge = max(2, (x2 - x1) // 12)
        if on_left:
            image[y1:y2, x1:x1 + edge] = (200, 40, 40)
        else:
            image[y1:y2, x2 - edge:x2] = (200, 40, 40)

# Frame each drawn partition
for instance in block.getInsts():
    if instance.getMaster().getName() in partitions:
        x1, y1, x2, y2 = to_pixels(instance.getBBox())
        image[y1:y1 + 1, x1:x2] = (60, 60, 60)
        image[y2 - 1:y2, x1:x2] = (60, 60, 60)
        image[y1:y2, x1:x1 + 1] = (60, 60, 60)
        image[y1:y2, x2 - 1:x2] = (60, 60, 60)

# Mark the ports on the die edge
tick = max(3, long_side // 150)
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in port.getBPins():
        for box in pin.getBoxes():
            x1, y1, x2, y2 = to_pixels(box)
            cx = (x1 + x2) // 2
            cy = (y1 + y2) // 2
            image[max(0, cy - tick):cy + tick, max(0, cx - tick):cx + tick] = (200, 40, 40)

# Write the PNG
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"Wrote {picture_path} ({die_width / dbu:.1f} x {die_height / dbu:.1f} um)")
