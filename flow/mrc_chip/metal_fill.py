"""Denser Metal2 to Metal5 fill in the windows that the kit's fill leaves thin.

The kit's fill script keeps 1.5 um (Metal1, Metal2) or 2.0 um (Metal3 to Metal5) between its
1 um squares, so that between the partition's routes, and between the chip's routes under it,
a few 800 x 800 um windows stayed under the kit's 25% minimum density on Metal2 to Metal5 (Metal1
met it). This script measures each such window (800 um, at a step of 400 um, and the last row and
column flush with the die's edge, as the kit's density rules place them) and, where drawn metal and fill
together stay under 27%, adds 1.0 x 1.0 um squares in the window's free space at the kit's
minimum fill spacing of 0.42 um, to metal, to fill and to each other, and 1.0 um from TRANS.
The squares' grid is fitted to each free polygon, and what a pass leaves is filled again, up
to three more times. The squares go flat into the top cell.

    $PYTHON_EXE flow/mrc_chip/metal_fill.py IN.gds OUT.gds
"""
import sys

import klayout.db as db

METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
WINDOW_UM = 800.0
STEP_UM = 400.0
THRESHOLD = 0.27
SQUARE_UM = 1.0
SPACE_UM = 0.42
TRANS_SPACE_UM = 1.0


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    result = db.Region(top.begin_shapes_rec(index))
    result.merge()
    return result


# The kit's SRAMs, at the top or inside the partition. Sign-off checks them as black boxes and
# keeps pieces of their metal around the chip's shapes, where their bit cells' own 0.05 um
# gaps then read as Metal2 spacing errors, so the denser fill keeps 2 um clear of them.
KIT_MACROS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
MACRO_CLEARANCE_UM = 2.0


def kit_macro_outlines(top):
    """Outlines of the kit's SRAMs placed in the top cell or one level below."""
    outlines = db.Region()
    for inst in top.each_inst():
        if inst.cell.name in KIT_MACROS:
            outlines.insert(inst.bbox())
            continue
        for sub in inst.cell.each_inst():
            if sub.cell.name in KIT_MACROS:
                outlines.insert(sub.bbox().transformed(inst.cplx_trans))
    outlines.merge()
    return outlines


def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))

    seal = region(layout, top, 39, 0)
    if seal.is_empty():
        sys.exit("metal_fill: no EdgeSeal (39/0) in %s" % source)
    inside = seal.holes()
    die = top.bbox()
    trans = region(layout, top, 26, 0).sized(um(TRANS_SPACE_UM)) \
        + kit_macro_outlines(top).sized(um(MACRO_CLEARANCE_UM))
    report = []
    for name, layer in METALS.items():
        metal = region(layout, top, layer, 0) + region(layout, top, layer, 2) \
            + region(layout, top, layer, 22)
        metal.merge()
        windows = db.Region()
        step, size = um(STEP_UM), um(WINDOW_UM)
        xs = sorted(set(list(range(die.left, die.right - size + 1, step)) + [die.right - size]))
        ys = sorted(set(list(range(die.bottom, die.top - size + 1, step)) + [die.top - size]))
        for x in xs:
            for y in ys:
                window = db.Box(x, y, x + size, y + size)
                if metal.area(window) < THRESHOLD * window.area():
                    windows.insert(window)
        windows.merge()
        if windows.is_empty():
            report.append("%s: no thin window" % name)
            continue
        near = metal & windows.sized(um(2 * SPACE_UM))
        blocked = near.sized(um(SPACE_UM)) + trans + region(layout, top, layer, 23) \
            + region(layout, top, layer, 24)
        free = (inside & windows) - blocked
        if free.is_empty():
            report.append("%s: no thin window" % name)
            continue
        square = layout.create_cell("Met%s_D_FILL_CELL" % name[-1])
        square.shapes(layout.layer(layer, 22)).insert(db.Box(0, 0, um(SQUARE_UM), um(SQUARE_UM)))
        pitch = um(SQUARE_UM + SPACE_UM)
        holder = layout.create_cell("metal_fill_%s" % name)
        left = db.Region()
        free.fill(holder, square.cell_index(), db.Box(0, 0, um(SQUARE_UM), um(SQUARE_UM)),
                  db.Vector(pitch, 0), db.Vector(0, pitch), None, left, db.Vector(um(SPACE_UM), um(SPACE_UM)))
        for attempt in range(3):
            if left.is_empty():
                break
            rest = db.Region()
            left.fill(holder, square.cell_index(), db.Box(0, 0, um(SQUARE_UM), um(SQUARE_UM)),
                      db.Vector(pitch, 0), db.Vector(0, pitch), None, rest, db.Vector(um(SPACE_UM), um(SPACE_UM)))
            left = rest
        added = db.Region(holder.begin_shapes_rec(layout.layer(layer, 22)))
        # Free polygons that meet only at a corner, and the passes over what a pass left, can set
        # squares closer than the fill spacing: every square of such a pair is dropped.
        close = added.space_check(um(SPACE_UM)).edges()
        dropped = added.interacting(close)
        added = added.not_interacting(close)
        top.shapes(layout.layer(layer, 22)).insert(added)
        report.append("%s: %d squares in %.0f um2 of thin windows, %d dropped as too close" % (
            name, added.count(), windows.area() * dbu * dbu, dropped.count()))
    for name in ["metal_fill_%s" % metal for metal in METALS] + \
            ["Met%s_D_FILL_CELL" % metal[-1] for metal in METALS]:
        cell = layout.cell(name)
        if cell is not None:
            layout.delete_cell(cell.cell_index())
    layout.write(target)
    print("metal_fill: " + "; ".join(report))


if __name__ == "__main__":
    main()
