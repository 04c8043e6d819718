"""Lists the spares with a pin under the Metal2 or Via1 wiring of a net
outside their cluster. The router reaches a cell pin through Via1 to Metal2
right above it, so such a pin cannot be reached without moving that net. The
cluster's own tie nets do not count, since a used spare leaves them and they
are routed again.
    openroad -python spare_access.py BASE.odb BLOCKED_SPARES
"""
import re
import sys

import odb



def main():
    base, output = sys.argv[1:3]
    database = odb.dbDatabase.create()
    odb.read_db(database, base)
    block = database.getChip().getBlock()

    # PINS OF FREE SPARES
    pins = []
    for inst in block.getInsts():
        match = re.match(r"^(spare_[a-z_]+_[0-9]+)_(?!tie)[a-z0-9]+_[0-9]+$", inst.getName())
        if not match:
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            box = iterm.getBBox()
            pins.append((inst.getName(), iterm.getMTerm().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                         match.group(1)))
    if not pins:
        sys.exit("spare_access: no spare cells found")
    left = min(pin[2] for pin in pins)
    right = max(pin[4] for pin in pins)
    bottom = min(pin[3] for pin in pins)
    top = max(pin[5] for pin in pins)

    # METAL2 AND VIA1 OF OTHER NETS
    blocked = {}
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        near = False
        for iterm in net.getITerms():
            x, y = iterm.getInst().getLocation()
            if left - 200000 < x < right + 200000 and bottom - 200000 < y < top + 200000:
                near = True
                break
        if not near:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                    if "Metal2" not in layers:
                        continue
                else:
                    if shape.getTechLayer().getName() != "Metal2":
                        continue
                for name, pin, x1, y1, x2, y2, cluster in pins:
                    if net.getName().startswith(cluster + "_"):
                        continue
                    if shape.xMax() > x1 and shape.xMin() < x2 and shape.yMax() > y1 and shape.yMin() < y2:
                        blocked.setdefault(name, set()).add("%s by %s" % (pin, net.getName()))

    with open(output, "w") as file:
        for name in sorted(blocked):
            file.write("%s %s\n" % (name, ", ".join(sorted(blocked[name]))))
    print("spare_access: %d of %d spare cells have a pin under another net's Metal2" %
          (len(blocked), len(set(pin[0] for pin in pins))))


main()
