"""Scratch database for the revision's routing: every net that the revision
does not touch keeps its wiring as special wiring, which the router treats as
fixed, and every touched net loses its wiring so that it is routed again.
    openroad -python hold.py CONNECTED.odb TOUCHED_NETS BLOCKAGES SCRATCH.odb
Each line of BLOCKAGES (layer and box in um) becomes a routing blockage of
the scratch database alone, where an earlier round put a touched wire too
close to a clock net.
"""
import sys

import odb


def shapes(wire):
    """The wire's segments as (layer, box) and its vias as (via, x, y)."""
    segments, vias = [], []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                vias.append((via, path_shape.point.x(), path_shape.point.y()))
            else:
                segments.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return segments, vias


def main():
    connected, touched_file, blockage_file, scratch = sys.argv[1:5]
    database = odb.dbDatabase.create()
    odb.read_db(database, connected)
    block = database.getChip().getBlock()
    touched = set(line.strip() for line in open(touched_file) if line.strip())
    missing = [name for name in touched if block.findNet(name) is None]
    if missing:
        sys.exit("hold: touched nets not in the database: %s" % " ".join(sorted(missing)[:10]))

    # The router's pin access of the base is stale once pins change nets,
    # and writing the new one over it crashes the router, so it is cleared.
    for library in database.getLibs():
        for master in library.getMasters():
            for index in range(16):
                master.clearPinAccess(index)
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()

    held = rerouted = boxes = 0
    for net in block.getNets():
        net.clearGuides()
        wire = net.getWire()
        if net.getName() in touched:
            if wire is not None:
                odb.dbWire_destroy(wire)
            rerouted += 1
            continue
        if net.isSpecial() or wire is None:
            continue
        segments, vias = shapes(wire)
        special = odb.dbSWire_create(net, "ROUTED")
        for layer, x1, y1, x2, y2 in segments:
            odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
        for via, x, y in vias:
            odb.dbSBox_create(special, via, x, y, "NONE")
        boxes += len(segments) + len(vias)
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1

    # BLOCKAGES
    dbu = block.getDbUnitsPerMicron()
    blockages = 0
    for line in open(blockage_file):
        fields = line.split()
        if len(fields) != 5:
            continue
        layer = database.getTech().findLayer(fields[0])
        x1, y1, x2, y2 = (int(round(float(value) * dbu)) for value in fields[1:])
        odb.dbObstruction_create(block, layer, x1 - 100, y1 - 100, x2 + 100, y2 + 100)
        blockages += 1
    print("hold: %d blockages beside clock nets" % blockages)

    print("hold: %d nets held as special wiring (%d shapes), %d nets to route" % (held, boxes, rerouted))
    odb.write_db(database, scratch)


main()
