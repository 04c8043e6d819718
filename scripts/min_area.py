"""Minimum metal area on a level's whole GDS, inside a box.

Sign-off holds a hardened partition of its own to the partition's earlier DRC and checks only the
partition top cell's own metal at the chip, without the metal of the partition's via cells, so
that route ends there read as Metal2 to Metal5 pieces under the kit's minimum area of 0.144 um2.
This check stands in for those rules inside the partition's outline: it reads the chip's GDS with
its whole hierarchy, merges each metal's drawn shapes flat, as the kit's rules do, and counts the
merged polygons under the minimum area that touch the box.

    $PYTHON_EXE scripts/min_area.py GDS X0 Y0 X1 Y1 [--inject]
    AREA PASS / AREA FAIL, with a line per metal

--inject first adds a lone 0.2 x 0.5 um Metal2 rectangle at the free spot nearest the box's
centre (on a 5 um grid, with no Metal2 within 1 um), so that the check can be seen to fail on a
bad input.
"""
import sys

import klayout.db as db

METALS = [("Metal2", 10, 0.144), ("Metal3", 30, 0.144), ("Metal4", 50, 0.144), ("Metal5", 67, 0.144)]


def main():
    inject = "--inject" in sys.argv
    args = [arg for arg in sys.argv[1:] if arg != "--inject"]
    if len(args) != 5:
        sys.exit("usage: min_area.py GDS X0 Y0 X1 Y1 [--inject]")
    gds = args[0]
    x0, y0, x1, y1 = (float(value) for value in args[1:])
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    box = db.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))
    if inject:
        metal2 = layout.find_layer(10, 0)
        centre = box.center()
        spot = None
        for ring in range(200):
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    x, y = centre.x + dx * 5000, centre.y + dy * 5000
                    probe = db.Box(x - 1000, y - 1000, x + 1200, y + 1500)
                    if spot is None and db.Region(top.begin_shapes_rec_touching(metal2, probe)).is_empty():
                        spot = (x, y)
            if spot:
                break
        if spot is None:
            sys.exit("min_area: no free spot for the injected rectangle")
        top.shapes(metal2).insert(db.Box(spot[0], spot[1], spot[0] + 200, spot[1] + 500))
        print("injected a 0.2 x 0.5 um Metal2 rectangle at (%.3f, %.3f)" % (spot[0] * dbu, spot[1] * dbu))
    failed = 0
    for name, layer, minimum in METALS:
        index = layout.find_layer(layer, 0)
        if index is None:
            print("%s: no %d/0 shapes in %s" % (name, layer, gds))
            failed += 1
            continue
        shapes = db.Region(top.begin_shapes_rec_touching(index, box.enlarged(db.Vector(10000, 10000))))
        shapes.merge()
        if shapes.is_empty():
            print("%s: no shapes in the box" % name)
            failed += 1
            continue
        small = shapes.with_area(0, int(round(minimum / dbu / dbu)), False).interacting(db.Region(box))
        print("%s: %d merged polygons in the box, %d under %.3f um2%s" % (
            name, shapes.interacting(db.Region(box)).count(), small.count(), minimum,
            "".join(" at (%.3f, %.3f)" % (p.bbox().left * dbu, p.bbox().bottom * dbu)
                    for p in list(small.each())[:3])))
        if small.count():
            failed += 1
    print("AREA %s: %s, box (%.2f, %.2f) to (%.2f, %.2f)" % ("FAIL" if failed else "PASS", gds, x0, y0, x1, y1))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
