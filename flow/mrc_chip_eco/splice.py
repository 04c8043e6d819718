"""Copies the routed wiring of the revision's touched nets from the scratch
database into the connected database, whose other nets keep their wiring
as the base routed it.
    openroad -python splice.py CONNECTED.odb ROUTED_SCRATCH.odb TOUCHED_NETS OUT.odb
"""
import sys

import odb


def copy_wire(source_wire, target_net, target_block, target_tech):
    """Replays the source wire's path codes onto the target net."""
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    # The decoder gives a patch's corners only by reference, which the
    # Python binding lacks, so patches are read from the wire's own codes:
    # a RECT code with the first offset and three operands after it.
    rects = []
    for index in range(source_wire.length()):
        if source_wire.getOpcode(index) & 0x1F == 14:
            rects.append([source_wire.getData(index + offset) for offset in range(4)])
    rects.reverse()

    def layer(source_layer):
        return target_tech.findLayer(source_layer.getName())

    def mark(junction):
        junctions[decoder.getJunctionId()] = junction

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        wire_type = decoder.getWireType()
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            # A non-default rule comes as its own code after the path.
            path_layer = layer(decoder.getLayer())
            start = junctions[decoder.getJunctionValue()] if opcode == odb.dbWireDecoder.JUNCTION else None
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                source_rule = decoder.getRule()
                rule = target_block.findNonDefaultRule(source_rule.getNonDefaultRule().getName()).getLayerRule(path_layer)
            if start is None:
                if rule is None:
                    encoder.newPath(path_layer, wire_type)
                else:
                    encoder.newPath(path_layer, wire_type, rule)
            elif rule is None:
                encoder.newPath(start, wire_type)
            else:
                encoder.newPath(start, wire_type, rule)
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer(decoder.getLayer()), wire_type)
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer(decoder.getLayer()), wire_type)
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            mark(encoder.addPoint(point[0], point[1]))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
            mark(encoder.addPoint(point[0], point[1], point[2]))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit("splice: no technology via %s" % decoder.getTechVia().getName())
            mark(encoder.addTechVia(via))
        elif opcode == odb.dbWireDecoder.VIA:
            via = target_block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit("splice: no block via %s" % decoder.getVia().getName())
            mark(encoder.addVia(via))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*rects.pop())
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            target = target_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName())
            encoder.addITerm(target)
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            pass
        else:
            sys.exit("splice: path code %d not handled" % opcode)
    encoder.end()


def main():
    connected, routed, touched_file, output = sys.argv[1:5]
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, connected)
    target_block = target_db.getChip().getBlock()
    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, routed)
    source_block = source_db.getChip().getBlock()
    touched = [line.strip() for line in open(touched_file) if line.strip()]

    copied = 0
    for name in touched:
        source_net = source_block.findNet(name)
        target_net = target_block.findNet(name)
        if source_net is None or target_net is None:
            sys.exit("splice: net %s missing" % name)
        if target_net.getWire() is not None:
            odb.dbWire_destroy(target_net.getWire())
        target_net.clearGuides()
        if source_net.getWire() is None:
            if len(source_net.getITerms()) + len(source_net.getBTerms()) > 1:
                sys.exit("splice: net %s was not routed" % name)
            continue
        copy_wire(source_net.getWire(), target_net, target_block, target_db.getTech())
        copied += 1
    print("splice: %d touched nets copied" % copied)
    odb.write_db(target_db, output)


main()
