# ----------------------------------------------------------------------------
# drc_map.py  Picture of a detailed routing report's markers
# ----------------------------------------------------------------------------
# Draws where the detailed router's violations are: the die at DRC_PITCH um
# a pixel (10 by default), the macros' outlines in grey, and each pixel's
# marker count in red, brighter for more (full red at DRC_FULL markers, 20
# by default). It also prints the markers by 200 um bins, most first. The
# picture is written as PPM and turned into PNG with ImageMagick.
#
#   DRC_ODB=<routed database> DRC_REPORT=<drc.rpt> DRC_PNG=<out.png> \
#       openroad -no_init -python -exit scripts/drc_map.py

import collections
import os
import re
import subprocess
import sys

import odb

odb_path = os.environ.get("DRC_ODB", "")
report = os.environ.get("DRC_REPORT", "")
png = os.environ.get("DRC_PNG", "")
pitch = float(os.environ.get("DRC_PITCH", "10"))
full = float(os.environ.get("DRC_FULL", "20"))
for name, path in (("DRC_ODB", odb_path), ("DRC_REPORT", report)):
    if not os.path.isfile(path):
        print(f"drc_map: no file for {name} at '{path}'")
        sys.exit(1)
if not png:
    print("drc_map: DRC_PNG is not set")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / dbu / pitch) + 1
height = int(die.yMax() / dbu / pitch) + 1

marker = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
counts = collections.Counter()
bins = collections.Counter()
total = 0
with open(report) as handle:
    for line in handle:
        found = marker.search(line)
        if not found:
            continue
        x = (float(found.group(1)) + float(found.group(3))) / 2
        y = (float(found.group(2)) + float(found.group(4))) / 2
        counts[(min(width - 1, int(x / pitch)), min(height - 1, int(y / pitch)))] += 1
        bins[(int(x // 200) * 200, int(y // 200) * 200)] += 1
        total += 1

pixels = bytearray([255] * (width * height * 3))


def put(px, py, rgb):
    if 0 <= px < width and 0 <= py < height:
        offset = ((height - 1 - py) * width + px) * 3
        pixels[offset:offset + 3] = bytes(rgb)


for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0, y0 = int(box.xMin() / dbu / pitch), int(box.yMin() / dbu / pitch)
    x1, y1 = int(box.xMax() / dbu / pitch), int(box.yMax() / dbu / pitch)
    for px in range(x0, x1 + 1):
        put(px, y0, (120, 120, 120))
        put(px, y1, (120, 120, 120))
    for py in range(y0, y1 + 1):
        put(x0, py, (120, 120, 120))
        put(x1, py, (120, 120, 120))
for (px, py), count in counts.items():
    level = min(1.0, count / full)
    fade = int(230 * (1.0 - level))
    put(px, py, (255, fade, fade))

ppm = png.rsplit(".", 1)[0] + ".ppm"
with open(ppm, "wb") as handle:
    handle.write(f"P6 {width} {height} 255\n".encode())
    handle.write(pixels)
subprocess.run(["convert", ppm, "-scale", "200%", "-strip", png], check=True)
os.remove(ppm)

print(f"drc_map: {total} markers, {width} x {height} pixels of {pitch:g} um")
for (x, y), count in bins.most_common(10):
    print(f"bin x {x} to {x + 200}, y {y} to {y + 200} um: {count} ({100.0 * count / max(1, total):.1f}%)")
if total == 0:
    print("drc_map: the report holds no marker")
