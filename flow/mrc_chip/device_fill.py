"""Activ and GatPoly fill for the chip's top cell, outside every cell.

The kit's filler script takes longer than a session allows to fill Activ and GatPoly over the
whole flat chip, so the chip flow runs it with no_activ, and this script adds the two layers
afterwards with the kit's own fill macro: the macro runs on a scratch layout that holds only the
seal ring's EdgeSeal, the top cell's own device shapes, and every placed cell's outline grown by
1.5 um (the largest of the Activ and GatPoly fill spacings) on the two no-fill layers, with the
seal ring's device shapes. Its fill
shapes are then copied flat into the chip's top cell, so no device layer lies over a cell.

    PDK_ROOT=... $PYTHON_EXE flow/mrc_chip/device_fill.py IN.gds OUT.gds WORK_DIR
"""
import os
import pathlib
import subprocess
import sys

import klayout.db as db

SEAL_CELL = "sealring"
KEEP_OUT_UM = 1.5
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (46, 21)]
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
NO_FILL = [(1, 23), (5, 23)]


def main():
    source, target, work = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    work.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    dbu = layout.dbu

    # SCRATCH LAYOUT
    scratch = db.Layout()
    scratch.dbu = dbu
    scratch_top = scratch.create_cell(top.name)
    seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
    if seal.is_empty():
        sys.exit("device_fill: no EdgeSeal (39/0) in %s: the seal ring must come first" % source)
    scratch_top.shapes(scratch.layer(39, 0)).insert(seal)
    outlines = db.Region()
    cells = 0
    for inst in top.each_inst():
        name = inst.cell.name
        if name == SEAL_CELL or name.endswith("_FILL_CELL"):
            continue
        outlines.insert(inst.bbox())
        cells += 1
    outlines.merge()
    keep_out = outlines.sized(int(round(KEEP_OUT_UM / dbu)))
    for layer in NO_FILL:
        scratch_top.shapes(scratch.layer(*layer)).insert(keep_out)
    # The seal ring's own device shapes reach inside its EdgeSeal, so they go in as well, for the
    # macro to keep its spacings to them (without them, 247 Activ fill squares stood within
    # 0.42 um of the ring's Activ).
    seals = [inst for inst in top.each_inst() if inst.cell.name == SEAL_CELL]
    for layer in DEVICE_LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        shapes = scratch_top.shapes(scratch.layer(*layer))
        shapes.insert(top.shapes(index))
        for inst in seals:
            ring = db.Region(inst.cell.begin_shapes_rec(index))
            shapes.insert(ring.transformed(inst.cplx_trans))
    scratch_gds = work / "device_fill_scratch.gds"
    filled_gds = work / "device_fill_filled.gds"
    scratch.write(str(scratch_gds))

    # THE KIT'S FILL MACRO
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    if filled_gds.exists():
        filled_gds.unlink()
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / "filler.py"),
                    "-rd", "output_file=%s" % filled_gds, "-rd", "no_metal", "-rd", "no_topmetal",
                    str(scratch_gds)], env=env, check=True)
    filled = db.Layout()
    filled.read(str(filled_gds))
    filled_top = filled.cell(top.name)
    if filled_top is None:
        sys.exit("device_fill: the filled scratch layout has no cell %s" % top.name)

    # COPY, FLAT, INTO THE TOP CELL
    report = []
    for layer in (ACTIV_FILL, GATPOLY_FILL):
        index = filled.find_layer(*layer)
        shapes = db.Region() if index is None else db.Region(filled_top.begin_shapes_rec(index))
        if shapes.is_empty():
            sys.exit("device_fill: the kit's macro drew no %d/%d" % layer)
        overlap = shapes & outlines
        if not overlap.is_empty():
            sys.exit("device_fill: %d fill shapes of %d/%d lie over a cell" % (overlap.count(), *layer))
        top.shapes(layout.layer(*layer)).insert(shapes)
        report.append("%d/%d: %d shapes, %.0f um2" % (layer[0], layer[1], shapes.count(),
                                                     shapes.area() * dbu * dbu))
    layout.write(target)
    print("device_fill: %d cell outlines kept out; %s" % (cells, "; ".join(report)))


if __name__ == "__main__":
    main()
