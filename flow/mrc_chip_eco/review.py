"""Reads the router's violations on the scratch database and decides the next
round: a violation at a used spare's pins bars that spare, one between a
touched net and a held signal net releases the held net, one with a held
clock net keeps the clock net and bars its place to the touched net with a
blockage in the next scratch database, and a net that breaks the antenna
rule weighs more in the next assignment.
    openroad -python review.py ROUTED.odb DRC_REPORT SPARES_USED TOUCHED_NETS EXCLUDED RELEASED ANTENNA HEAVY BLOCKAGES
Exit status: 0 clean, 3 another round is needed, 1 a violation no round can clear.
"""
import re
import sys

import odb


def violations(report):
    found = []
    current = None
    for line in open(report):
        line = line.strip()
        if line.startswith("violation type:"):
            current = {"type": line.split(":", 1)[1].strip(), "nets": [], "box": None}
            found.append(current)
        elif line.startswith("srcs:") and current is not None:
            current["nets"] = [token[4:] for token in line.split()[1:] if token.startswith("net:")]
        elif line.startswith("bbox") and current is not None:
            numbers = [float(value) for value in re.findall(r"-?[0-9]+\.?[0-9]*", line.split("on Layer")[0])]
            current["box"] = numbers[:4]
            current["layer"] = line.split("on Layer")[1].strip()
    return found


def main():
    routed, report, used_file, touched_file, excluded_file, released_file, antenna_file, heavy_file, blockage_file = sys.argv[1:10]
    database = odb.dbDatabase.create()
    odb.read_db(database, routed)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    touched = set(line.strip() for line in open(touched_file) if line.strip())
    used = [line.split()[0] for line in open(used_file) if line.strip() and not line.startswith("#")]

    exclude, release, stuck, blockages = set(), set(), [], []
    for violation in violations(report):
        box = [value * dbu for value in violation["box"]]
        held = [net for net in violation["nets"] if net not in touched]
        if not held:
            stuck.append(violation)
            continue
        at_spare = None
        for name in used:
            inst_box = block.findInst(name).getBBox()
            if box[2] >= inst_box.xMin() and box[0] <= inst_box.xMax() and box[3] >= inst_box.yMin() and box[1] <= inst_box.yMax():
                at_spare = name
        if at_spare:
            exclude.add(at_spare)
            continue
        for name in held:
            net = block.findNet(name)
            if net.getSigType() == "CLOCK" or "clk" in name:
                blockages.append(violation)
            else:
                release.add(name)

    # ANTENNAS
    heavy = [line.split()[1] for line in open(antenna_file) if line.startswith("Net:")]
    with open(heavy_file, "a") as file:
        for name in heavy:
            file.write("%s\n" % name)

    with open(blockage_file, "a") as file:
        for violation in blockages:
            file.write("%s %s\n" % (violation["layer"], " ".join("%.3f" % value for value in violation["box"])))

    with open(excluded_file, "a") as file:
        for name in sorted(exclude):
            file.write("%s\n" % name)
    with open(released_file, "a") as file:
        for name in sorted(release):
            file.write("%s\n" % name)
    print("review: %d violations, %d spares barred, %d held nets released, %d blockages beside clock nets, "
          "%d not cleared by a round, %d antenna nets"
          % (len(violations(report)), len(exclude), len(release), len(blockages), len(stuck), len(heavy)))
    for violation in stuck:
        print("review: %s on %s between %s at %s" % (violation["type"], violation.get("layer"),
                                                  " ".join(violation["nets"]), violation["box"]))
    if not exclude and not release and not blockages and stuck:
        sys.exit(1)
    sys.exit(3 if exclude or release or blockages or stuck or heavy else 0)


main()
