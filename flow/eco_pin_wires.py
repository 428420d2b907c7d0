# ECO stage, between the repair and its detailed route (run by openroad -python): opens the nets
# whose routed wires end on a cell pin's M2 shape at a point that is none of that pin's access
# points.
#
# The detailed router, on a database that already holds wires, maps every wire end that lies on a
# pin shape to that pin, and then needs one of the pin's access points inside the same routing
# window. The M2 bars of the scan flops' SE, SI and D pins (and a few others) are about 1 um long;
# a wire that ends on such a bar away from its access points (the route stage leaves some that use
# the bar as a link between two of its own wires) stops the router with DRT-1231 whenever a window
# boundary falls between that end and the access points. Each of the five ECO route stops on
# record (seventh and eighth top builds) was on a net that this step finds in the route stage's
# database: 52 nets of 18,972 on such pins in the eighth build's, 5 of 5 stopped pins among them.
# Their wires are removed here, and the ECO route connects them again from their guides.
import os
import sys
from collections import defaultdict

import odb

# the ECO repair's database, or the one that PIN_WIRES_DB names in the same folder
path = os.path.join(os.environ["OUT"], os.environ.get("PIN_WIRES_DB", "6_4_eco_open.odb"))
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
layer = os.environ.get("PIN_WIRE_LAYER", "M2")

# Pin shapes on the layer, per master and pin, in the master's frame.
shapes = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        for mterm in master.getMTerms():
            if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            boxes = [(g.xMin(), g.yMin(), g.xMax(), g.yMax())
                     for mpin in mterm.getMPins() for g in mpin.getGeometry()
                     if g.getTechLayer() is not None and g.getTechLayer().getName() == layer]
            if boxes:
                shapes[(master.getName(), mterm.getName())] = boxes

# Access points that the route stage's pin access stored, per master and pin (every pin access
# class of the master together), in the master's frame.
access = defaultdict(set)
for ap in block.getAccessPoints():
    mpin = ap.getMPin()
    if mpin is not None:
        mterm = mpin.getMTerm()
        access[(mterm.getMaster().getName(), mterm.getName())].add(tuple(ap.getPoint()))


def wire_points(wire):
    """The wire's path points on the layer, less the points where a via stands."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    current, last, points, vias = None, None, [], set()
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            current, last = decoder.getLayer().getName(), None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            last = tuple(decoder.getPoint()[:2])
            if current == layer:
                points.append(last)
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            if last is not None:
                vias.add(last)
            if op == odb.dbWireDecoder.TECH_VIA:
                current = decoder.getTechVia().getTopLayer().getName()
            else:
                current = decoder.getVia().getTopLayer().getName()
    return [p for p in points if p not in vias]


def placed(inst, point):
    p = odb.Point(point[0], point[1])
    inst.getTransform().apply(p)
    return p.x(), p.y()


checked = 0
stray = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    pins = [(iterm, (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()))
            for iterm in net.getITerms()]
    pins = [(iterm, key) for iterm, key in pins if key in shapes]
    if not pins:
        continue
    checked += 1
    points = wire_points(wire)
    for iterm, key in pins:
        if key not in access:
            sys.exit(f"eco pin wires: no access points stored for {key[0]}/{key[1]} in {path}")
        inst = iterm.getInst()
        at = {placed(inst, p) for p in access[key]}
        found = None
        for box in shapes[key]:
            corners = [placed(inst, box[:2]), placed(inst, box[2:])]
            xl, xh = sorted(c[0] for c in corners)
            yl, yh = sorted(c[1] for c in corners)
            found = next(((x, y) for x, y in points
                          if xl <= x <= xh and yl <= y <= yh and (x, y) not in at), None)
            if found:
                break
        if found:
            stray.append((net, iterm, found))
            break

if checked == 0:
    sys.exit(f"eco pin wires: no routed net on a pin with {layer} shapes in {path}")
units = block.getDefUnits()
for net, iterm, (x, y) in stray:
    print(f"eco pin wires: {net.getName()} opened, wire end at ({x / units:.3f}, {y / units:.3f}) "
          f"on {iterm.getInst().getName()}/{iterm.getMTerm().getName()} away from its access points")
    odb.dbWire.destroy(net.getWire())
print(f"eco pin wires: {checked} routed nets on pins with {layer} shapes, {len(stray)} opened")
if stray:
    odb.write_db(db, path)
