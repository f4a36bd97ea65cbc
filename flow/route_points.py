# ----------------------------------------------------------------------------
# route_points.py  Repeater places along a net's detailed route
# ----------------------------------------------------------------------------
# The ECO splits long routed nets with repeaters. A repeater placed on the
# straight line between a net's pins lands off the route wherever the route
# goes round a macro, and its two new nets then take the detour again, so
# the places are taken along the route itself: the route's segments form a
# graph, the path from the driver's pin to the load's pin is the shortest
# one through it, and the places divide that path into equal pieces of at
# most STEP um, moved along the path out of the macros' halos.
#
# Inputs (environment): ODB, the routed database; NETS_FILE, lines of
# "net load_instance/pin"; STEP, in um; OUT, the file written, with lines of
# "net load_instance/pin length x1 y1 x2 y2 ..." in um, driver side first,
# or "net load_instance/pin length none" where no path was found.

import heapq
import math
import os

import odb

STEP = float(os.environ["STEP"])
HALO = 10.0
JOIN = 3.0
SAMPLE = 5.0

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin() / dbu - HALO, box.yMin() / dbu - HALO,
                       box.xMax() / dbu + HALO, box.yMax() / dbu + HALO))


def placeable(x, y):
    if not (core.xMin() / dbu + 5 < x < core.xMax() / dbu - 5 and
            core.yMin() / dbu + 5 < y < core.yMax() / dbu - 5):
        return False
    return not any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in macros)


def segments(wire):
    """The route's pieces as ((x, y), (x, y)) in um, layers set aside."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    pieces = []
    last = None
    # A branch (JUNCTION) starts at a point decoded before, named by the
    # junction id that the point or via had
    by_id = {}
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT):
            last = None
        elif op == odb.dbWireDecoder.JUNCTION:
            last = by_id.get(decoder.getJunctionValue())
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            point = (x / dbu, y / dbu)
            if last is not None and last != point:
                pieces.append((last, point))
            last = point
            by_id[decoder.getJunctionId()] = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if last is not None:
                by_id[decoder.getJunctionId()] = last
    return pieces


def graph(pieces):
    nodes = set()
    for a, b in pieces:
        nodes.add(a)
        nodes.add(b)
    edges = {}

    def link(a, b):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        edges.setdefault(a, []).append((b, length))
        edges.setdefault(b, []).append((a, length))

    # Every node that lies on a piece splits it, so that junctions in the
    # middle of a piece connect
    for a, b in pieces:
        inner = [n for n in nodes if n != a and n != b and
                 min(a[0], b[0]) <= n[0] <= max(a[0], b[0]) and
                 min(a[1], b[1]) <= n[1] <= max(a[1], b[1]) and
                 (a[0] == b[0] == n[0] or a[1] == b[1] == n[1])]
        chain = [a] + sorted(inner, key=lambda n: abs(n[0] - a[0]) + abs(n[1] - a[1])) + [b]
        for p, q in zip(chain, chain[1:]):
            link(p, q)
    # Pieces that end on one pin's shapes meet only through the pin, so
    # points closer than a pin's size are joined
    ordered = sorted(nodes)
    for i, a in enumerate(ordered):
        for b in ordered[i + 1:]:
            if b[0] - a[0] > JOIN:
                break
            if 0 < abs(a[0] - b[0]) + abs(a[1] - b[1]) <= JOIN:
                link(a, b)
    return edges


def nearest(edges, x, y):
    return min(edges, key=lambda n: abs(n[0] - x) + abs(n[1] - y))


def shortest(edges, start, end):
    distance = {start: 0.0}
    previous = {}
    queue = [(0.0, start)]
    while queue:
        d, node = heapq.heappop(queue)
        if node == end:
            break
        if d > distance[node]:
            continue
        for other, length in edges.get(node, []):
            if d + length < distance.get(other, math.inf):
                distance[other] = d + length
                previous[other] = node
                heapq.heappush(queue, (d + length, other))
    if end not in distance:
        return None
    path = [end]
    while path[-1] != start:
        path.append(previous[path[-1]])
    return path[::-1]


def sample(path):
    """Points every SAMPLE um along the path, with their distance."""
    samples = [(0.0, path[0])]
    travelled = 0.0
    for a, b in zip(path, path[1:]):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        steps = max(1, int(length / SAMPLE))
        for k in range(1, steps + 1):
            f = k / steps
            samples.append((travelled + f * length,
                            (a[0] + f * (b[0] - a[0]), a[1] + f * (b[1] - a[1]))))
        travelled += length
    return travelled, samples


def pin_xy(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x / dbu, y / dbu


with open(os.environ["NETS_FILE"]) as requests, open(os.environ["OUT"], "w") as out:
    for line in requests:
        if not line.strip():
            continue
        name, load_name = line.split()
        net = block.findNet(name)
        load = block.findITerm(load_name)
        driver = None
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term
        wire = net.getWire()
        path = None
        if driver is not None and load is not None and wire is not None:
            edges = graph(segments(wire))
            if edges:
                path = shortest(edges, nearest(edges, *pin_xy(driver)),
                                nearest(edges, *pin_xy(load)))
        if not path or len(path) < 2:
            out.write("%s %s 0 none\n" % (name, load_name))
            continue
        length, samples = sample(path)
        count = max(1, int(math.ceil(length / STEP)) - 1)
        places = []
        for k in range(1, count + 1):
            ideal = k * length / (count + 1)
            candidates = [s for s in samples if placeable(*s[1])]
            if not candidates:
                break
            place = min(candidates, key=lambda s: abs(s[0] - ideal))[1]
            places.append("%.2f %.2f" % place)
        if not places:
            out.write("%s %s %.0f none\n" % (name, load_name, length))
            continue
        out.write("%s %s %.0f %s\n" % (name, load_name, length, " ".join(places)))
