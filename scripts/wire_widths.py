import os
import re
import sys

import odb

database = os.environ.get("WIRE_WIDTH_ODB", "build/wge/results/asap7/wge/eco_hold2/6_final.odb")
layers = os.environ.get("WIRE_WIDTH_LAYERS", "M6 M7").split()
if not os.path.isfile(database):
    sys.exit(f"missing database {database}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()

# legal widths from each layer's width table
legal = {}
for name in layers:
    layer = tech.findLayer(name)
    table = None
    property_ = odb.dbStringProperty.find(layer, "LEF58_WIDTHTABLE")
    if property_ is not None:
        match = re.search(r"WIDTHTABLE\s+([\d.\s]+);", property_.getValue())
        if match:
            table = {round(float(value) * dbu) for value in match.group(1).split()}
    if not table:
        sys.exit(f"{name} has no width table in the technology")
    legal[name] = table

# clock nets: every net with a non-default rule or the clock type
counts = {}
illegal = []
nets = 0
for net in block.getNets():
    if net.getNonDefaultRule() is None and net.getSigType() != "CLOCK":
        continue
    wire = net.getWire()
    if wire is None:
        continue
    nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia() or shape.getTechLayer().getName() not in legal:
                continue
            name = shape.getTechLayer().getName()
            width = min(shape.getDX(), shape.getDY())
            counts[(name, width)] = counts.get((name, width), 0) + 1
            if width not in legal[name]:
                illegal.append((net.getName(), name, width, shape.xMin() / dbu, shape.yMin() / dbu))

if nets == 0:
    sys.exit("no routed clock net found")
print(f"clock wires on {' and '.join(layers)} in {database}: {nets} nets")
print(f"{'layer':6} {'width nm':>9} {'shapes':>7}  legal")
for (name, width), count in sorted(counts.items()):
    print(f"{name:6} {1000 * width / dbu:9.0f} {count:7d}  {'yes' if width in legal[name] else 'no'}")
for net_name, name, width, x, y in illegal[:20]:
    print(f"illegal: {net_name} {name} {1000 * width / dbu:.0f} nm at ({x:.3f}, {y:.3f})")
if illegal:
    sys.exit(f"FAIL: {len(illegal)} clock wire shapes at a width outside the width table")
print("pass: every clock wire shape has a width from its layer's width table")
