#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "mrc_chip"

# IHP SG13G2 metal stack, every datatype of each layer
METAL_STACK = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}

# Polygons are merged and then cut at a fixed grid from the origin, so that every tile
# holds the same pieces whatever the hierarchy. Changing the grid changes every digest.
TILE_UM = 200.0
THREADS = 4
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class DigestError(Exception):
    pass


def layer_names():
    names = {}
    path = os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_PROPERTIES)
    if not os.path.isfile(path):
        return names
    for entry in ElementTree.parse(path).iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.split()[0]
    return names


def sha256(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


class TileDigests(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}
        self.errors = []

    def put(self, ix, iy, tile, region, dbu, clip):
        if region.is_empty():
            return
        text = region.to_s(region.count() + 1)
        polygons = sorted(text[1:-1].split(");("))
        if len(polygons) != region.count():
            self.errors.append(f"tile at {tile.left},{tile.bottom}: {len(polygons)} of {region.count()} polygons read")
        self.tiles[(tile.left, tile.bottom)] = (len(polygons), sha256(polygons))


def read_top(path):
    if not os.path.isfile(path):
        raise DigestError(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        raise DigestError(f"{path} has no cell {TOP}")
    return layout, top


def base_layers(layout, top):
    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METAL_STACK or top.bbox(index).empty():
            continue
        layers.append(((info.layer, info.datatype), index))
    return sorted(layers)


def digest(path):
    layout, top = read_top(path)
    layers = base_layers(layout, top)
    if not layers:
        raise DigestError(f"{path} has no shapes on a base layer")

    # MERGED POLYGONS BY TILE
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(0, 0)
    processor.threads = THREADS
    receivers = []
    for number, (key, index) in enumerate(layers):
        receiver = TileDigests()
        receivers.append(receiver)
        processor.input(f"layer{number}", top.begin_shapes_rec(index))
        processor.output(f"tiles{number}", receiver)
        processor.queue(f"_output(tiles{number}, layer{number}.merged & _tile, false)")
    processor.execute("base layer digest")

    # LAYER DIGESTS
    rows = []
    for (key, index), receiver in zip(layers, receivers):
        if receiver.errors:
            raise DigestError(f"layer {key[0]}/{key[1]}, {receiver.errors[0]}")
        tiles = [f"{x} {y} {count} {tile_digest}" for (x, y), (count, tile_digest) in sorted(receiver.tiles.items())]
        polygons = sum(count for count, _ in receiver.tiles.values())
        texts = sorted(str(text) for text in db.Texts(top.begin_shapes_rec(index)).each())
        layer_digest = sha256(tiles + [f"texts {len(texts)} {sha256(texts)}"])
        rows.append((key, polygons, len(texts), layer_digest))
    return layout.dbu, rows


def overall(rows):
    polygons = sum(row[1] for row in rows)
    texts = sum(row[2] for row in rows)
    lines = [f"{layer}/{datatype} {count} {text_count} {value}" for (layer, datatype), count, text_count, value in rows]
    return polygons, texts, sha256(lines)


def write(path, header, rows, names):
    lines = header + ["# layer      name                polygons      texts  digest"]
    for (layer, datatype), polygons, texts, value in rows:
        name = names.get((layer, datatype), "-")
        lines.append(f"{layer:>3}/{datatype:<6} {name:<18} {polygons:>9} {texts:>10}  {value}")
    polygons, texts, value = overall(rows)
    lines.append(f"{'overall':<10} {'-':<18} {polygons:>9} {texts:>10}  {value}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_reference(path):
    if not os.path.isfile(path):
        raise DigestError(f"no reference digest at {path}")
    rows = {}
    overall_row = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        layer = re.fullmatch(r"(\d+)/(\d+)", fields[0])
        if len(fields) != 5 or not (layer or fields[0] == "overall") or not re.fullmatch(r"[0-9a-f]{64}", fields[4]):
            raise DigestError(f"{path}:{number}: unparsed line: {line.strip()}")
        values = (int(fields[2]), int(fields[3]), fields[4])
        if layer:
            rows[(int(layer.group(1)), int(layer.group(2)))] = values
        else:
            overall_row = values
    if not rows or overall_row is None:
        raise DigestError(f"{path} holds no layer or no overall line")
    return rows, overall_row


def compare(rows, reference_path, names):
    reference, reference_overall = read_reference(reference_path)
    measured = {key: (polygons, texts, value) for key, polygons, texts, value in rows}
    differing = []
    for key in sorted(set(reference) | set(measured)):
        name = names.get(key, "-")
        label = f"{key[0]}/{key[1]}"
        if key not in measured:
            print(f"missing  {label:<8} {name:<18} in the reference ({reference[key][0]} polygons), not in the GDS")
        elif key not in reference:
            print(f"extra    {label:<8} {name:<18} in the GDS ({measured[key][0]} polygons), not in the reference")
        elif measured[key] != reference[key]:
            was, now = reference[key], measured[key]
            print(f"differs  {label:<8} {name:<18} polygons {was[0]} -> {now[0]}, texts {was[1]} -> {now[1]}")
        else:
            continue
        differing.append(label)
    if not differing and overall(rows) != reference_overall:
        raise DigestError("layers match but the overall digest does not, so the reference file was edited")
    return differing


def main():
    parser = argparse.ArgumentParser(description="Digest of the base layers of a chip GDS")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True, help="digest file to write")
    parser.add_argument("--compare", help="reference digest file; differences fail")
    parser.add_argument("--run", help="name of the run that made the GDS, for the header")
    args = parser.parse_args()

    # HEADER
    # A GDS of a named run is shown by its place in that run's build folder, since the
    # folder itself is not kept.
    command = " ".join([sys.argv[0]] + [argument for argument in sys.argv[1:] if argument != args.gds])
    if args.run:
        place = args.gds[args.gds.rfind("/flow/") + 1:] if "/flow/" in args.gds else os.path.basename(args.gds)
        source = f"the chip GDS of run {args.run} ({place} in its build folder)"
    else:
        source = args.gds

    # DIGEST
    start = time.time()
    try:
        dbu, rows = digest(args.gds)
    except DigestError as error:
        print(f"BASE DIGEST FAIL: {error}")
        return 2
    header = [
        f"# {command} GDS, where GDS is {source}",
        f"# top cell {TOP}, dbu {dbu:g} um; base layers are all but layers {' '.join(str(layer) for layer in METAL_STACK)}; "
        f"polygons merged and cut at a {TILE_UM:g} um grid from the origin; sha256",
    ]
    names = layer_names()
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write(args.out, header, rows, names)
    polygons, texts, value = overall(rows)
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"{len(rows)} base layers, {polygons} polygons, {texts} texts, overall {value[:16]}")
    print(f"{time.time() - start:.0f} s, {memory:.0f} MB peak, digest in {args.out}")

    # COMPARISON
    if not args.compare:
        return 0
    try:
        differing = compare(rows, args.compare, names)
    except DigestError as error:
        print(f"BASE DIGEST FAIL: {error}")
        return 2
    if differing:
        print(f"BASE DIGEST FAIL: {len(differing)} layers differ from {args.compare}: {' '.join(differing)}")
        return 1
    print(f"BASE DIGEST PASS: {len(rows)} base layers match {args.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
