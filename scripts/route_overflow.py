# ----------------------------------------------------------------------------
# route_overflow.py  Global routing overflow left in a routed database
# ----------------------------------------------------------------------------
# The global router writes each routing cell's capacity and usage by layer
# into the database at the end of every pass, incremental ones included. The
# stage's log gives the overflow table of its first pass only, so this reads
# what the last pass left in the stage's database: the overflow per layer,
# the number of cells over their capacity, and the first cells by place.
#
#   OVERFLOW_ODB=<database> openroad -no_init -python -exit scripts/route_overflow.py
#
# Fails when any cell is over its capacity, when the database has no routing
# grid, or when the grid holds no usage at all (a database that was never
# routed).

import os
import sys

import odb

LAYERS = ["met1", "met2", "met3", "met4"]
SHOWN = 12

path = os.environ.get("OVERFLOW_ODB", "")
if not path or not os.path.isfile(path):
    print(f"route_overflow: no database at '{path}'")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    print("route_overflow: the database has no routing grid")
    sys.exit(1)

xs = grid.getGridX()
ys = grid.getGridY()
tech = db.getTech()
total = 0
used = 0
for name in LAYERS:
    layer = tech.findLayer(name)
    if layer is None:
        print(f"route_overflow: no layer {name}")
        sys.exit(1)
    overflow = 0
    cells = []
    for ix in range(len(xs)):
        for iy in range(len(ys)):
            capacity = grid.getCapacity(layer, ix, iy)
            usage = grid.getUsage(layer, ix, iy)
            used += usage
            if usage > capacity:
                overflow += usage - capacity
                cells.append((xs[ix] / 1000.0, ys[iy] / 1000.0, usage - capacity))
    total += overflow
    shown = ", ".join(f"({x:.0f}, {y:.0f}) {o:.0f}" for x, y, o in sorted(cells)[:SHOWN])
    more = f" and {len(cells) - SHOWN} more" if len(cells) > SHOWN else ""
    print(f"overflow {name}: {overflow:.0f} in {len(cells)} cells{': ' if cells else ''}{shown}{more}")

print(f"routing cells {len(xs)} x {len(ys)}")
if used == 0:
    print("route_overflow: FAIL, the grid holds no usage (never routed)")
    sys.exit(1)
if total > 0:
    print(f"route_overflow: FAIL, total overflow {total:.0f}")
    sys.exit(1)
print("route_overflow: pass, total overflow 0")
