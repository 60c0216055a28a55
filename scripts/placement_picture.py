import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

platform = os.environ["PLATFORM_DIR"]
top_def = os.environ["TOP_DEF"]
partition_def = os.environ["PARTITION_DEF"]
picture = os.environ["PICTURE"]

# pixels per micron, and the sigma of the averaging in microns
scale = 2.6
radius = 1.5

component_pattern = re.compile(
    r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
row_pattern = re.compile(
    r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)")
orientation_names = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_lef(path, macros, sites):
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) > 1:
            name = words[1]
            kind = words[0]
            if kind == "MACRO":
                macros[name] = {"class": "", "size": (0.0, 0.0)}
        elif name is None:
            continue
        elif words[0] == "END" and words[1:] == [name]:
            name = None
        elif kind == "MACRO" and words[0] == "CLASS":
            macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
            if kind == "MACRO":
                macros[name]["size"] = size
            else:
                sites[name] = size


# units, die, rows and placed components; the nets are not read
def read_def(path):
    design = {"components": [], "rows": []}
    in_components = False
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
        elif words[0] == "ROW":
            design["rows"].append(row_pattern.match(line.strip()).groups())
        elif words[0] == "COMPONENTS":
            in_components = True
        elif in_components and words[0] == "END":
            break
        elif in_components:
            statement = f"{statement} {line.strip()}" if statement else line.strip()
            if statement.endswith(";"):
                match = component_pattern.match(statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
                statement = ""
    return design


# a point of a block of width by height, placed under a DEF orientation
def orient_point(x, y, width, height, orient):
    if orient == "N":
        return x, y
    if orient == "FN":
        return width - x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FS":
        return x, height - y
    sys.exit(f"placement picture: orientation {orient} is not handled")


macros = {}
sites = {}
for path in sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))):
    read_lef(path, macros, sites)
for name in ("fakeram_256x128", "fakeram_256x64"):
    read_lef(os.path.join(platform, "lef", name + ".lef"), macros, sites)

top = read_def(top_def)
partition = read_def(partition_def)
units = top["units"]
die_width = (top["die"][2] - top["die"][0]) / units
die_height = (top["die"][3] - top["die"][1]) / units
partition_width = (partition["die"][2] - partition["die"][0]) / units
partition_height = (partition["die"][3] - partition["die"][1]) / units


# logic cells of a level as centres and areas in microns; filler, decap and
# tap cells are spacers or well taps in the kit's LEF and are left out
def logic_cells(design):
    centres = []
    areas = []
    for name, master, x, y, orient in design["components"]:
        macro = macros.get(master)
        if macro is None or macro["class"] not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            continue
        width, height = macro["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        centres.append((x / units + width / 2, y / units + height / 2))
        areas.append(width * height)
    return np.array(centres), np.array(areas)


def row_boxes(design):
    boxes = []
    for site, x, y, count_x, count_y in design["rows"]:
        site_width, site_height = sites[site]
        x0 = float(x) / units
        y0 = float(y) / units
        boxes.append((x0, y0, x0 + int(count_x) * site_width, y0 + int(count_y) * site_height))
    return boxes


partitions = []
memories = []
for name, master, x, y, orient in top["components"]:
    if master == "pob_port":
        partitions.append((name, x / units, y / units, orient))
    elif master.startswith("fakeram"):
        width, height = macros[master]["size"]
        memories.append((name, (x / units, y / units, x / units + width, y / units + height)))
partitions.sort()
memories.sort()

# every partition placement carries the cells of the one partition layout
top_centres, top_areas = logic_cells(top)
local_centres, local_areas = logic_cells(partition)
partition_centres = []
partition_rows = []
for name, x, y, orient in partitions:
    cx, cy = orient_point(local_centres[:, 0], local_centres[:, 1], partition_width, partition_height, orient)
    partition_centres.append(np.column_stack([x + cx, y + cy]))
    for x0, y0, x1, y1 in row_boxes(partition):
        ax, ay = orient_point(x0, y0, partition_width, partition_height, orient)
        bx, by = orient_point(x1, y1, partition_width, partition_height, orient)
        partition_rows.append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
partition_centres = np.vstack(partition_centres)
partition_areas = np.tile(local_areas, len(partitions))
print(f"placement picture: {len(top_areas)} top cells, {len(local_areas)} cells in each of "
      f"{len(partitions)} partitions, {len(memories)} memories")

# die raster, line 0 at the north edge
columns = int(np.ceil(die_width * scale))
lines = int(np.ceil(die_height * scale))


def pixel_box(box):
    x0, y0, x1, y1 = box
    return (int(round(x0 * scale)), int(round((die_height - y1) * scale)),
            int(round(x1 * scale)), int(round((die_height - y0) * scale)))


def area_raster(centres, areas):
    column = np.clip((centres[:, 0] * scale).astype(int), 0, columns - 1)
    line = np.clip(((die_height - centres[:, 1]) * scale).astype(int), 0, lines - 1)
    flat = np.bincount(line * columns + column, weights=areas, minlength=lines * columns)
    return flat.reshape(lines, columns)


def box_raster(boxes, cut=()):
    raster = np.zeros((lines, columns), bool)
    for value, group in ((True, boxes), (False, cut)):
        for box in group:
            left, top_edge, right, bottom = pixel_box(box)
            raster[top_edge:bottom, left:right] = value
    return raster


# three box passes come close to a gaussian of sigma `radius`
def blur(raster):
    width = int(round(np.sqrt(4 * (radius * scale) ** 2 + 1))) | 1
    half = width // 2
    result = raster.astype(float)
    for axis in (0, 1):
        for _ in range(3):
            padding = [(half + 1, half) if index == axis else (0, 0) for index in (0, 1)]
            total = np.cumsum(np.pad(result, padding), axis=axis)
            if axis == 0:
                result = (total[width:] - total[:-width]) / width
            else:
                result = (total[:, width:] - total[:, :-width]) / width
    return result


# cell area over row area, averaged within the level's own rows so that the
# shading does not fade at the edge of a partition or a keep-out
def density(centres, areas, rows):
    weight = blur(rows) / scale ** 2
    area = blur(area_raster(centres, areas))
    value = np.where(weight * scale ** 2 > 0.05, area / np.maximum(weight, 1e-12), 0.0)
    return np.clip(value, 0.0, 1.0)


partition_boxes = [(x, y, x + partition_width, y + partition_height) for name, x, y, orient in partitions]
memory_boxes = [box for name, box in memories]
top_mask = box_raster(row_boxes(top), cut=partition_boxes + memory_boxes)
partition_mask = box_raster(partition_rows)
top_density = density(top_centres, top_areas, top_mask)
partition_density = density(partition_centres, partition_areas, partition_mask)

# colours
white = np.array([255, 255, 255], float)
channel = np.array([222, 222, 218], float)
top_low = np.array([232, 240, 250], float)
top_high = np.array([24, 74, 150], float)
partition_low = np.array([252, 238, 222], float)
partition_high = np.array([176, 66, 10], float)
memory_fill = np.array([120, 120, 120], float)
outline = np.array([40, 40, 40], float)
ink = np.array([20, 20, 20], float)


# shading follows the square root of density, so that the sparse buffers and
# registers of the top still show beside the dense partitions
def ramp(low, high, value):
    return low + (high - low) * np.sqrt(value)[..., None]


die = np.empty((lines, columns, 3))
die[:] = channel
die[top_mask] = ramp(top_low, top_high, top_density)[top_mask]
die[partition_mask] = ramp(partition_low, partition_high, partition_density)[partition_mask]

# page with the die on the left and the legend on the right
margin = 36
legend_left = margin + columns + 48
page_width = legend_left + 440
page_height = lines + 2 * margin
page = np.empty((page_height, page_width, 3))
page[:] = white
page[margin:margin + lines, margin:margin + columns] = die


def fill(left, top_edge, right, bottom, colour):
    page[int(round(top_edge)):int(round(bottom)), int(round(left)):int(round(right))] = colour


def frame(left, top_edge, right, bottom, colour, width=2):
    fill(left, top_edge, right, top_edge + width, colour)
    fill(left, bottom - width, right, bottom, colour)
    fill(left, top_edge, left + width, bottom, colour)
    fill(right - width, top_edge, right, bottom, colour)


def page_box(box):
    left, top_edge, right, bottom = pixel_box(box)
    return left + margin, top_edge + margin, right + margin, bottom + margin


# KLayout's stroke font has capitals only; its polygons are rasterized to
# the area that each pixel covers, which smooths the edges
font = db.TextGenerator.default_generator()


def text_coverage(text, height):
    region = font.text(text, 0.001)
    step = max(1, int(round(font.dheight() * 1000 / height)))
    count_x = region.bbox().width() // step + 3
    count_y = int(font.dheight() * 1000) // step + 3
    origin = db.Point(region.bbox().left - step, int(-0.2 * font.dheight() * 1000) - step)
    pixel = db.Vector(step, step)
    areas = np.array(region.rasterize(origin, pixel, pixel, count_x, count_y))
    return np.clip(np.flipud(areas) / step ** 2, 0.0, 1.0)


def blend(left, top_edge, coverage, colour):
    area = page[top_edge:top_edge + coverage.shape[0], left:left + coverage.shape[1]]
    area[:] = area * (1 - coverage[..., None]) + colour * coverage[..., None]


def write(text, left, top_edge, height, colour=ink, rotate=False, halo=False, centre=False):
    coverage = text_coverage(text, height)
    if rotate:
        coverage = np.rot90(coverage)
    if centre:
        left -= coverage.shape[1] / 2
        top_edge -= coverage.shape[0] / 2
    left = int(round(left))
    top_edge = int(round(top_edge))
    if halo:
        spread = coverage.copy()
        for _ in range(3):
            grown = spread.copy()
            grown[1:] = np.maximum(grown[1:], spread[:-1])
            grown[:-1] = np.maximum(grown[:-1], spread[1:])
            grown[:, 1:] = np.maximum(grown[:, 1:], spread[:, :-1])
            grown[:, :-1] = np.maximum(grown[:, :-1], spread[:, 1:])
            spread = grown
        blend(left, top_edge, 0.85 * spread, white)
    blend(left, top_edge, coverage, colour)


# memories, partitions and die outline
for name, box in memories:
    left, top_edge, right, bottom = page_box(box)
    fill(left, top_edge, right, bottom, memory_fill)
    frame(left, top_edge, right, bottom, outline)
    queue, word = name.split(".")[:2]
    label = queue[2:4] + " " + word[2:]
    write(label, (left + right) / 2, (top_edge + bottom) / 2, 15, colour=white, rotate=True, centre=True)
for name, x, y, orient in partitions:
    left, top_edge, right, bottom = page_box((x, y, x + partition_width, y + partition_height))
    frame(left, top_edge, right, bottom, outline)
    label = f"{name} ({orientation_names[orient]})"
    write(label, (left + right) / 2, (top_edge + bottom) / 2, 20, halo=True, centre=True)
frame(margin - 2, margin - 2, margin + columns + 2, margin + lines + 2, outline)

# legend
y = margin
write("pob_top placement", legend_left, y, 26)
y += 40
write(f"die {die_width:.1f} x {die_height:.1f} um, north up", legend_left, y, 16)
y += 48


def legend_ramp(title, count, low, high, y):
    write(title, legend_left, y, 18)
    write(count, legend_left, y + 26, 15)
    y += 54
    bar_width = 360
    for step in range(bar_width):
        shade = ramp(low, high, np.array((step / (bar_width - 1)) ** 2))
        fill(legend_left + step, y, legend_left + step + 1, y + 22, shade)
    frame(legend_left - 1, y - 1, legend_left + bar_width + 1, y + 23, outline, width=1)
    y += 28
    for value in (0, 10, 25, 50, 100):
        position = legend_left + bar_width * np.sqrt(value / 100)
        fill(position - 1, y - 6, position + 1, y, ink)
        write(str(value), position, y + 14, 15, centre=True)
    return y + 46


y = legend_ramp("top standard cells", f"{len(top_areas):,} cells", top_low, top_high, y)
y = legend_ramp("partition standard cells", f"{len(partitions)} x {len(local_areas):,} cells",
                partition_low, partition_high, y)
write("percent of row area taken by cells,", legend_left, y, 15)
write(f"averaged with a gaussian of {radius} um", legend_left, y + 22, 15)
y += 64

fill(legend_left, y, legend_left + 36, y + 22, memory_fill)
frame(legend_left, y, legend_left + 36, y + 22, outline)
write(f"SRAM, tx and rx queues ({len(memories)})", legend_left + 50, y + 2, 16)
y += 36
fill(legend_left, y, legend_left + 36, y + 22, channel)
frame(legend_left, y, legend_left + 36, y + 22, outline)
write("pob_port outline", legend_left + 50, y + 2, 16)
y += 36
fill(legend_left, y, legend_left + 36, y + 22, channel)
write("channel or keep-out", legend_left + 50, y + 2, 16)
y += 56

write("filler, decap and tap cells", legend_left, y, 15)
write("and all wires left out", legend_left, y + 22, 15)
y += 64

bar = 100 * scale
fill(legend_left, y, legend_left + bar, y + 6, ink)
fill(legend_left, y - 6, legend_left + 2, y + 12, ink)
fill(legend_left + bar - 2, y - 6, legend_left + bar, y + 12, ink)
write("100 um", legend_left + bar + 12, y - 6, 16)

# eight-bit RGB PNG, each line filtered against its left neighbour
pixels = np.clip(np.round(page), 0, 255).astype(np.uint8).reshape(page_height, page_width * 3)
filtered = pixels.astype(np.int16)
filtered[:, 3:] -= pixels[:, :-3]
filtered = (filtered % 256).astype(np.uint8)
data = np.hstack([np.ones((page_height, 1), np.uint8), filtered]).tobytes()


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", page_width, page_height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(data, 9)))
    output.write(chunk(b"IEND", b""))
print(f"placement picture: wrote {picture}, {page_width} x {page_height} pixels")
