#!/usr/bin/env python3
import argparse
import collections
import os
import resource
import sys
import time

import klayout.db as db

from base_layer_digest import METAL_STACK, THREADS, TOP, layer_names

# Metal1 to Metal5 and Via1 to Via4 are the masks a metal-only revision may change
REVISABLE = {8, 19, 10, 29, 30, 49, 50, 66, 67}
TILE_UM = 200.0


class XorError(Exception):
    pass


def read_top(path, role):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        raise XorError(f"{role} GDS {path} has no cell {TOP}")
    return layout, top


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            layers[(info.layer, info.datatype)] = index
    return layers


def layer_class(layer):
    if layer in REVISABLE:
        return "revisable"
    if layer in METAL_STACK:
        return "top metal"
    return "base"


def text_difference(top_base, index_base, top_revised, index_revised):
    counts = collections.Counter()
    if index_base is not None:
        counts.update(str(text) for text in db.Texts(top_base.begin_shapes_rec(index_base)).each())
    if index_revised is not None:
        counts.subtract(str(text) for text in db.Texts(top_revised.begin_shapes_rec(index_revised)).each())
    return sum(abs(count) for count in counts.values())


def xor(base_path, revised_path):
    if not os.path.isfile(base_path):
        raise XorError(f"no base GDS at {base_path}")
    if not os.path.isfile(revised_path):
        raise XorError(f"no revised GDS at {revised_path}, so the metal-only revision has not been built")
    layout_base, top_base = read_top(base_path, "base")
    layout_revised, top_revised = read_top(revised_path, "revised")
    if abs(layout_base.dbu - layout_revised.dbu) > 1e-9:
        raise XorError(f"database units differ: {layout_base.dbu:g} and {layout_revised.dbu:g} um")
    layers_base = used_layers(layout_base, top_base)
    layers_revised = used_layers(layout_revised, top_revised)
    keys = sorted(set(layers_base) | set(layers_revised))

    # POLYGON XOR BY TILE
    processor = db.TilingProcessor()
    processor.dbu = layout_base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    differences = []
    for number, key in enumerate(keys):
        for name, layers, top in (("base", layers_base, top_base), ("revised", layers_revised, top_revised)):
            if key in layers:
                processor.input(f"{name}{number}", top.begin_shapes_rec(layers[key]))
            else:
                processor.input(f"{name}{number}", db.Region())
        difference = db.Region()
        differences.append(difference)
        processor.output(f"xor{number}", difference)
        processor.queue(f"_output(xor{number}, base{number} ^ revised{number})")
    processor.execute("chip xor")

    # RESULTS BY LAYER
    results = []
    for key, difference in zip(keys, differences):
        difference.merge()
        area = difference.area() * layout_base.dbu ** 2
        texts = text_difference(top_base, layers_base.get(key), top_revised, layers_revised.get(key))
        presence = "both" if key in layers_base and key in layers_revised else ("base" if key in layers_base else "revised")
        results.append((key, presence, area, difference.count(), texts))
    return results


def main():
    parser = argparse.ArgumentParser(description="XOR of a chip GDS and its metal-only revision")
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    lines = [f"# {TOP}: {args.base} against {args.revised}"]
    try:
        results = xor(args.base, args.revised)
    except XorError as error:
        lines.append(f"ECO XOR FAIL: {error}")
        results = None
    names = layer_names()

    # REPORT
    changed = []
    forbidden = []
    if results is not None:
        lines.append("# layer   name                class      in       result   xor area um2  xor polygons  texts differ")
        for key, presence, area, count, texts in results:
            label = f"{key[0]}/{key[1]}"
            name = names.get(key, "-")
            kind = layer_class(key[0])
            differs = count > 0 or texts > 0
            lines.append(f"{label:<9} {name:<19} {kind:<10} {presence:<8} {'differs' if differs else 'same':<8} "
                         f"{area:>12.3f} {count:>13} {texts:>13}")
            if differs:
                changed.append(f"{label} ({name})")
                if kind != "revisable":
                    forbidden.append(label)
        memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
        lines.append(f"# {len(results)} layers in {time.time() - start:.0f} s, {memory:.0f} MB peak")
        lines.append(f"changed layers: {', '.join(changed) if changed else 'none'}")
        if forbidden:
            lines.append(f"ECO XOR FAIL: {len(forbidden)} base or top metal layers differ: {' '.join(forbidden)}")
        else:
            lines.append("ECO XOR PASS: no base or top metal layer differs")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if results is None:
        return 2
    return 1 if forbidden else 0


if __name__ == "__main__":
    sys.exit(main())
