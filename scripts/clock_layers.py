# Clock net wire length by metal layer in a routed database
import os
import sys
from openroad import Design, Tech
import odb

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
by_kind = {}
counts = {}
import re
clock_nets = 0
ndr_nets = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    clock_nets += 1
    if net.getNonDefaultRule() is not None:
        ndr_nets += 1
    wire = net.getWire()
    if wire is None:
        continue
    kind = "leaf" if any(re.match(r"(DFF|SDF|ICG|DHL|DLL)", it.getInst().getMaster().getName()) and it.isInputSignal()
                         for it in net.getITerms()) else "trunk"
    lengths = by_kind.setdefault(kind, {})
    counts[kind] = counts.get(kind, 0) + 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            point = None
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via_layer = None
            point = point
            # next segment continues on the via's other layer
            if op == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                top, bottom = via.getTopLayer().getName(), via.getBottomLayer().getName()
            else:
                via = decoder.getVia()
                top, bottom = via.getTopLayer().getName(), via.getBottomLayer().getName()
            layer = bottom if layer == top else top
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if op == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
            else:
                x, y, _ = decoder.getPoint_ext()
            if point is not None and layer is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) / dbu
            point = (x, y)
print(f"clock nets {clock_nets}, with a non-default rule {ndr_nets}")
for kind, lengths in sorted(by_kind.items()):
    total = sum(lengths.values())
    print(f"{kind} nets ({counts[kind]}, driving a flop or clock gate = leaf)")
    for layer in sorted(lengths):
        print(f"  {layer:4s} {lengths[layer]:10.1f} um {100 * lengths[layer] / total:6.1f}%")
    print(f"  all  {total:10.1f} um")
