# ----------------------------------------------------------------------------
# detours.py  Repeaters off their pins' box, and detoured routes
# ----------------------------------------------------------------------------
# Repair on global routing's estimates buffers a net along its global route,
# so a route that goes far round the macros leaves its repeater out there,
# and every later stage routes both of its nets out to it again (P40:
# wire25226 stood at (917, 39) um for pins at (1184, 579) and (1189, 1042),
# and its output net ran 4,623 um). Such a repeater gets a new place: the
# median of its pins, or where that lies on a macro, the point just outside
# the macro from which the pins are nearest once the macro is walked round.
#
# Routes are listed for rerouting where a signal net runs more than twice
# its pins' half perimeter plus 400 um.
#
# A repeater moves only where it stands more than 100 um outside its pins'
# box and one of its two nets is such a detoured route: 28 of the 674
# repeaters beyond 100 um on P40's ECO database. Moving all 674 (P41) or
# the 249 beyond 300 um (P42) left the detailed router far from done
# (P41: 4,505 violations after ten iterations; P42: 2,473 after
# seventeen), since the moved repeaters and their nets crowd regions whose
# global routes overflow.
#
# Inputs (environment): ODB, the routed database; OUT, the file written,
# with lines "move instance x y" (the new centre, in database units) and
# "unroute net".

import os

import odb

FAR = 100.0
HALO = 6.0
DETOUR_FACTOR = 2.0
DETOUR_ADD = 400.0

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
halo = int(HALO * microns)

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

REPEATERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_",
             "sky130_fd_sc_hd__inv_", "sky130_fd_sc_hd__clkinv_")


def is_repeater(master):
    return master.getName().startswith(REPEATERS)


def is_diode(master):
    return "diode" in master.getName()


def net_points(net, skip=None):
    points = []
    for term in net.getITerms():
        inst = term.getInst()
        if inst == skip or is_diode(inst.getMaster()):
            continue
        found, x, y = term.getAvgXY()
        if found:
            points.append((x, y))
    for term in net.getBTerms():
        box = term.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


def inside(point, macro):
    return macro[0] - halo < point[0] < macro[2] + halo and macro[1] - halo < point[1] < macro[3] + halo


# Manhattan distance, walking round the macro where the straight way
# crosses it
def walk(start, end, macro):
    x0, y0, x1, y1 = macro
    dx = abs(start[0] - end[0])
    dy = abs(start[1] - end[1])
    across_y = (start[1] <= y0 and end[1] >= y1) or (end[1] <= y0 and start[1] >= y1)
    across_x = (start[0] <= x0 and end[0] >= x1) or (end[0] <= x0 and start[0] >= x1)
    if across_y and x0 < start[0] < x1 and x0 < end[0] < x1:
        return dy + min(start[0] + end[0] - 2 * x0, 2 * x1 - start[0] - end[0])
    if across_x and y0 < start[1] < y1 and y0 < end[1] < y1:
        return dx + min(start[1] + end[1] - 2 * y0, 2 * y1 - start[1] - end[1])
    return dx + dy


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def new_place(points):
    target = (median([p[0] for p in points]), median([p[1] for p in points]))
    for macro in macros:
        if not inside(target, macro):
            continue
        x0, y0, x1, y1 = macro
        candidates = [(x0 - halo, target[1]), (x1 + halo, target[1]),
                      (target[0], y0 - halo), (target[0], y1 + halo)]
        return min(candidates, key=lambda c: sum(walk(c, p, macro) for p in points))
    return target


# ----------------------------------------------------------------------------
# Detoured routes
# ----------------------------------------------------------------------------
lines = []
detoured = set()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    points = net_points(net)
    if len(points) < 2:
        continue
    half_perimeter = (max(p[0] for p in points) - min(p[0] for p in points)
                      + max(p[1] for p in points) - min(p[1] for p in points)) / microns
    if wire.getLength() / microns > DETOUR_FACTOR * half_perimeter + DETOUR_ADD:
        lines.append("unroute %s" % net.getName())
        detoured.add(net.getName())

# ----------------------------------------------------------------------------
# Repeaters off their pins' box
# ----------------------------------------------------------------------------
moved = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not is_repeater(master) or inst.isDoNotTouch():
        continue
    inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet()]
    outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
    if len(inputs) != 1 or len(outputs) != 1:
        continue
    nets = (inputs[0].getNet(), outputs[0].getNet())
    if any(net.getSigType() == "CLOCK" for net in nets):
        continue
    if not any(net.getName() in detoured for net in nets):
        continue
    points = net_points(nets[0], inst) + net_points(nets[1], inst)
    if len(points) < 2:
        continue
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    outside_x = max(min(p[0] for p in points) - centre[0], 0, centre[0] - max(p[0] for p in points))
    outside_y = max(min(p[1] for p in points) - centre[1], 0, centre[1] - max(p[1] for p in points))
    if (outside_x + outside_y) / microns <= FAR:
        continue
    x, y = new_place(points)
    lines.append("move %s %d %d" % (inst.getName(), x, y))
    moved += 1

with open(os.environ["OUT"], "w") as out:
    out.write("\n".join(lines) + "\n")
print("detours: %d repeaters to move, %d detoured signal nets" % (moved, len(detoured)))
