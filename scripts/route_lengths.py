"""Routed length of named nets, by layer, read from a routed database.

Run in OpenROAD's Python:
    ODB=build/flow/bangor_bae/10_finish.odb NETS="clktrunk_head_net clktrunk_0_net" \
      openroad -no_init -python -exit scripts/route_lengths.py

For each net it prints the span of its pins (half perimeter) and the length of
its wire segments on each layer, in um. A net that is missing or has no wire
stops the script with an error.
"""
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
ends = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
        odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)
status = 0
for name in os.environ["NETS"].split():
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        print(f"route_lengths: {name}: no such net, or no wire")
        status = 1
        continue
    box = net.getTermBBox()
    span = (box.dx() + box.dy()) / 1000.0
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    lengths = {}
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in ends:
            last = None
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            layer = decoder.getLayer().getName()
            if last is not None and last[1] == layer:
                step = abs(point[0] - last[0][0]) + abs(point[1] - last[0][1])
                lengths[layer] = lengths.get(layer, 0) + step
            last = (point, layer)
    total = sum(lengths.values()) / 1000.0
    layers = ", ".join(f"{layer} {length / 1000.0:.0f}" for layer, length in sorted(lengths.items()))
    print(f"route_lengths: {name}: span {span:.0f} um, routed {total:.0f} um ({layers})")
sys.exit(status)
