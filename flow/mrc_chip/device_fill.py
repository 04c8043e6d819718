"""Activ and GatPoly fill for the chip's top cell, outside every cell.

The kit's filler script takes longer than a session allows to fill Activ and GatPoly over the
whole flat chip, so the chip flow runs it with no_activ, and this script adds the two layers
afterwards with the kit's own fill macro: the macro runs on a scratch layout that holds only the
seal ring's EdgeSeal, the top cell's own device shapes, and every placed cell's outline grown by
1.5 um (the largest of the Activ and GatPoly fill spacings) on the two no-fill layers, with the
seal ring's device shapes. Its fill
shapes are then copied flat into the chip's top cell, so no device layer lies over a core cell.

The pad ring's cells (pads, corners and the ring's fillers) are mostly free of devices inside
their outlines. They go into the scratch layout by their own device shapes instead of their
outlines, so that the macro fills between them by its own spacings, as it would on the flat
chip: every device shape of such a cell, merged, stands in as Cont (which both fills keep 1.1 um
from), with its NWell and PWell blocks as they are, and its ThickGateOx and recognition layers
grown by 1 um as no-fill areas. The bond pads keep their outlines. On the 2,455 um die the global
GatPoly density was 14.82% against the kit's 15% with every outline kept out.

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
RING_PREFIXES = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
RING_WELLS = [(31, 0), (46, 21)]
RING_DEVICES = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (1, 23), (5, 23)]
RING_NO_FILL = [(44, 0), (99, 30), (99, 31), (111, 0)]
RING_NO_FILL_UM = 1.0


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
    ring_cells = []
    cells = 0
    for inst in top.each_inst():
        name = inst.cell.name
        if name == SEAL_CELL or name.endswith("_FILL_CELL"):
            continue
        if name.startswith(RING_PREFIXES):
            ring_cells.append(inst)
            continue
        outlines.insert(inst.bbox())
        cells += 1
    outlines.merge()
    keep_out = outlines.sized(int(round(KEEP_OUT_UM / dbu)))
    for layer in NO_FILL:
        scratch_top.shapes(scratch.layer(*layer)).insert(keep_out)

    # PAD RING CELLS, by their own device shapes, each cell's merged once
    ring_shapes = {}
    for inst in ring_cells:
        cell = inst.cell
        if cell.cell_index() not in ring_shapes:
            def merged(layers, grow=0):
                region = db.Region()
                for layer in layers:
                    index = layout.find_layer(*layer)
                    if index is not None:
                        region.insert(cell.begin_shapes_rec(index))
                region.merge()
                return region.sized(int(round(grow / dbu))) if grow else region
            ring_shapes[cell.cell_index()] = [
                ((6, 0), merged(RING_DEVICES)),
                ((31, 0), merged(RING_WELLS[:1])),
                ((46, 21), merged(RING_WELLS[1:])),
                ((1, 23), merged(RING_NO_FILL, RING_NO_FILL_UM)),
                ((5, 23), merged(RING_NO_FILL, RING_NO_FILL_UM))]
        for layer, region in ring_shapes[cell.cell_index()]:
            scratch_top.shapes(scratch.layer(*layer)).insert(region.transformed(inst.cplx_trans))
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
    print("device_fill: %d cell outlines kept out, %d pad ring cells by their device shapes; %s"
          % (cells, len(ring_cells), "; ".join(report)))


if __name__ == "__main__":
    main()
