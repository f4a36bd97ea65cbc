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
# its pins' half perimeter plus 400 um, and where a clock net above the
# leaves runs more than 100 um on met1 and met2 (an ECO reroute took one
# core spoke net, core_clk_tree_224585, 1,492 um onto them). Such a net is
# listed as a trunk: flow/eco_move.tcl takes its antenna diodes off, with
# which the global router leaves it off met4.
#
# Only repeaters more than 300 um outside their pins' box move. In P40 the
# tree stage's database had 361 repeaters 100 to 300 um out and none
# farther, and global routing's repair took the count beyond 300 um from
# none to 249; moving every repeater beyond 100 um (P41, 674) left 1,381
# nets to reroute and the detailed router at 4,505 violations after ten
# iterations.
#
# Inputs (environment): ODB, the routed database; OUT, the file written,
# with lines "move instance x y" (the new centre, in database units),
# "unroute net" and "trunk net" (a clock trunk net). SCOPE=trunks lists
# the clock trunk nets alone.

import os

import odb

FAR = 300.0
HALO = 6.0
DETOUR_FACTOR = 2.0
DETOUR_ADD = 400.0
CLOCK_LOW_METAL = 100.0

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


def layer_lengths(wire):
    lengths = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer().getName()
        op = decoder.next()
    return lengths


# A clock net above the leaves drives no register or macro
def is_trunk(net):
    for term in net.getITerms():
        master = term.getInst().getMaster()
        if term.isInputSignal() and (master.isBlock() or (master.isSequential() and "clkp" not in master.getName())):
            return False
    return True


# ----------------------------------------------------------------------------
# Repeaters off their pins' box
# ----------------------------------------------------------------------------
lines = []
moved = 0
trunks_only = os.environ.get("SCOPE", "all") == "trunks"
for inst in block.getInsts():
    if trunks_only:
        break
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

# ----------------------------------------------------------------------------
# Detoured routes
# ----------------------------------------------------------------------------
detoured = 0
low_clock = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getSigType() == "CLOCK":
        if not is_trunk(net):
            continue
        lengths = layer_lengths(wire)
        if (lengths.get("met1", 0) + lengths.get("met2", 0)) / microns > CLOCK_LOW_METAL:
            lines.append("trunk %s" % net.getName())
            low_clock += 1
        continue
    if trunks_only:
        continue
    points = net_points(net)
    if len(points) < 2:
        continue
    half_perimeter = (max(p[0] for p in points) - min(p[0] for p in points)
                      + max(p[1] for p in points) - min(p[1] for p in points)) / microns
    if wire.getLength() / microns > DETOUR_FACTOR * half_perimeter + DETOUR_ADD:
        lines.append("unroute %s" % net.getName())
        detoured += 1

with open(os.environ["OUT"], "w") as out:
    out.write("\n".join(lines) + "\n")
print("detours: %d repeaters to move, %d detoured signal nets, %d clock trunk nets on met1 and met2"
      % (moved, detoured, low_clock))
