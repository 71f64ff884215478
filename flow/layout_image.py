# Layout pictures
import os
import struct
import zlib

import numpy
import odb

build = os.environ.get("FLOW_BUILD", "build/flow")
stage = os.environ.get("IMAGE_STAGE", "detail_place")
width_px = int(os.environ.get("IMAGE_WIDTH", "800"))


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))
    print("Wrote %s (%d x %d px)" % (path, width, height))


# Read the stage's database
database = odb.dbDatabase.create()
database = odb.read_db(database, "%s/%s.odb" % (build, stage))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
scale = width_px / die.dx()
height_px = int(round(die.dy() * scale))


# Map a box in database units to pixel bounds, north up
def pixels(box):
    x0 = int(numpy.floor((box.xMin() - die.xMin()) * scale))
    x1 = max(x0 + 1, int(numpy.ceil((box.xMax() - die.xMin()) * scale)))
    y0 = int(numpy.floor((die.yMax() - box.yMax()) * scale))
    y1 = max(y0 + 1, int(numpy.ceil((die.yMax() - box.yMin()) * scale)))
    return max(x0, 0), min(x1, width_px), max(y0, 0), min(y1, height_px)


def fill(image, box, colour, alpha=1.0):
    x0, x1, y0, y1 = pixels(box)
    region = image[y0:y1, x0:x1]
    region[:] = region * (1.0 - alpha) + numpy.array(colour) * alpha


def outline(image, box, colour, alpha=1.0):
    x0, x1, y0, y1 = pixels(box)
    for part in (image[y0:y1, x0], image[y0:y1, x1 - 1], image[y0, x0:x1], image[y1 - 1, x0:x1]):
        part[:] = part * (1.0 - alpha) + numpy.array(colour) * alpha


# Sort instances into macros and standard cells
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif inst.isPlaced() and not master.isFiller():
        box = inst.getBBox()
        cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Cover a grid of sites and rows with the placed cells, then average over squares of about 25 um
bin_x_um = 0.48
bin_y_um = 3.78
bins_x = int(numpy.ceil(die.dx() / dbu / bin_x_um))
bins_y = int(numpy.ceil(die.dy() / dbu / bin_y_um))
corners = numpy.array(cells, dtype=float)
columns = numpy.rint((corners[:, [0, 2]] - die.xMin()) / dbu / bin_x_um).astype(int)
rows = numpy.rint((die.yMax() - corners[:, [3, 1]]) / dbu / bin_y_um).astype(int)
edges = numpy.zeros((bins_y + 1, bins_x + 1))
numpy.add.at(edges, (rows[:, 0], columns[:, 0]), 1.0)
numpy.add.at(edges, (rows[:, 0], columns[:, 1]), -1.0)
numpy.add.at(edges, (rows[:, 1], columns[:, 0]), -1.0)
numpy.add.at(edges, (rows[:, 1], columns[:, 1]), 1.0)
covered = numpy.cumsum(numpy.cumsum(edges, axis=0), axis=1)[:bins_y, :bins_x]
window_x = 52
window_y = 7
padded = numpy.pad(covered, ((window_y // 2, window_y // 2), (window_x // 2, window_x // 2 - 1)), mode="edge")
sums = numpy.pad(numpy.cumsum(numpy.cumsum(padded, axis=0), axis=1), ((1, 0), (1, 0)))
area = (sums[window_y:, window_x:] - sums[:-window_y, window_x:]
        - sums[window_y:, :-window_x] + sums[:-window_y, :-window_x])
density = numpy.clip(area / (window_x * window_y), 0.0, 1.0)
print("Cells: %d placed, peak density %.2f over %.0f by %.0f um" % (
    len(cells), density.max(), window_x * bin_x_um, window_y * bin_y_um))

# Find the table fence, supply straps and pins
# A fence set again row by row has a box a row, so draw the outline of each region
fences = []
for region in block.getRegions():
    boxes = region.getBoundaries()
    if boxes:
        fences.append(odb.Rect(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                               max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)))
straps = []
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() in ("Metal5", "TopMetal1"):
                straps.append(wire)
pins = [bpin.getBoxes()[0] for bterm in block.getBTerms() for bpin in bterm.getBPins()
        if bterm.getSigType() not in ("POWER", "GROUND")]


# Sample bins at each pixel centre
def bin_image(values):
    columns = numpy.minimum(((numpy.arange(width_px) + 0.5) / scale / dbu / bin_x_um).astype(int), bins_x - 1)
    rows = numpy.minimum(((numpy.arange(height_px) + 0.5) / scale / dbu / bin_y_um).astype(int), bins_y - 1)
    return values[numpy.ix_(rows, columns)]


# Draw macros, straps, fence and pins over a background
def finish(image, supply=True):
    for wire in straps if supply else []:
        if wire.getTechLayer().getName() == "TopMetal1":
            fill(image, wire, (200, 120, 40), 0.15)
        else:
            fill(image, wire, (120, 120, 120), 0.05)
    for box in fences:
        outline(image, box, (40, 120, 60), 0.9)
    for inst in macros:
        fill(image, inst.getBBox(), (150, 150, 160))
        outline(image, inst.getBBox(), (70, 70, 80))
    for box in pins:
        x0, x1, y0, y1 = pixels(box)
        centre_x = (x0 + x1) // 2
        centre_y = (y0 + y1) // 2
        if box.xMax() - box.xMin() < box.yMax() - box.yMin():
            y0, y1 = (0, 4) if centre_y < height_px / 2 else (height_px - 4, height_px)
            image[y0:y1, centre_x:centre_x + 1] = (200, 30, 30)
        else:
            x0, x1 = (0, 4) if centre_x < width_px / 2 else (width_px - 4, width_px)
            image[centre_y:centre_y + 1, x0:x1] = (200, 30, 30)
    outline(image, die, (60, 60, 60))
    return numpy.clip(image, 0, 255).astype(numpy.uint8)


# Picture of the layout: placed cells as a blue tint
image = numpy.full((height_px, width_px, 3), 255.0)
fill(image, core, (245, 245, 240))
tint = bin_image(density)[:, :, None]
image = image * (1.0 - 0.85 * tint) + numpy.array((40, 80, 170)) * 0.85 * tint
write_png("%s/%s.png" % (build, stage), finish(image))

# Picture of placement density on a white, yellow and red scale, without the grid
ramp = numpy.array([(255, 255, 255), (255, 230, 120), (240, 120, 40), (170, 20, 20)], dtype=float)
level = bin_image(density) * (len(ramp) - 1)
lower = numpy.minimum(level.astype(int), len(ramp) - 2)
step = (level - lower)[:, :, None]
image = ramp[lower] * (1.0 - step) + ramp[lower + 1] * step
write_png("%s/%s_density.png" % (build, stage), finish(image, supply=False))
