#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RING = ROOT / "flow" / "mrc_chip" / "pad_ring.tcl"
CONFIG = ROOT / "flow" / "mrc_chip" / "config.mk"
RTL = ROOT / "rtl" / "chip" / "mrc_chip.v"
DOC = ROOT / "doc" / "pad_map.rst"
TOP = "mrc_chip"

PACKAGE_PADS = 72
SUPPLY_PADS = 26

# Numbering runs counter-clockwise seen from above, from the south-west corner.
NUMBERING = (("IO_SOUTH", False), ("IO_EAST", False), ("IO_NORTH", True), ("IO_WEST", True))

DOMAINS = {
    "VDD": "core 1.2 V",
    "VSS": "core 1.2 V",
    "IOVDD": "I/O 3.3 V",
    "IOVSS": "I/O 3.3 V",
}
SIGNAL_DOMAIN = "I/O 3.3 V"

INTERFACES = (
    ("host_in_", "host_in"),
    ("host_out_", "host_out"),
    ("spi_", "SPI"),
    ("irq", "interrupt"),
    ("core_clk", "clock and reset"),
    ("rst_n", "clock and reset"),
    ("test_mode", "test and scan"),
    ("scan_", "test and scan"),
)


class MapError(Exception):
    pass


def shown(path):
    path = Path(path).absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def fail(message):
    print(f"PAD MAP FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")


# TCL LISTS
def tcl_list(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            end = matching_brace(text, index)
            words.append(text[index + 1:end])
            index = end + 1
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        words.append(text[index:end])
        index = end
    return words


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise MapError("unbalanced braces")


def tcl_dict(words, what):
    if len(words) % 2:
        raise MapError(f"{what} has an odd number of words")
    return dict(zip(words[0::2], words[1::2]))


def dictionary_key(name):
    # Same order as Tcl's lsort -dictionary for these names.
    return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower())
            for part in re.findall(r"\d+|\D+", name)]


# PAD RING SCRIPT
def ring_match(text, pattern, what, path):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise MapError(f"{path}: cannot find {what}")
    return match


def braced_setting(text, name, path):
    match = ring_match(text, rf"^\s*set\s+{name}\s+\{{", f"set {name}", path)
    start = match.end() - 1
    return text[start + 1:matching_brace(text, start)]


def read_ring(path):
    text = read(path)
    ring = {}
    ring["order"] = {row: tcl_list(entries)
                     for row, entries in tcl_dict(tcl_list(braced_setting(text, "pad_order", path)),
                                                  "pad_order").items()}
    ring["supply_masters"] = tcl_dict(tcl_list(braced_setting(text, "supply_masters", path)),
                                      "supply_masters")
    ring["first_offset"] = {row: float(value) for row, value in
                            tcl_dict(tcl_list(braced_setting(text, "first_offset", path)),
                                     "first_offset").items()}
    ring["pitch"] = float(ring_match(text, r"^\s*set\s+pad_pitch\s+([0-9.]+)\s*$",
                                     "the pad pitch", path).group(1))

    # The geometry is read from the lines that compute it, and a change of form stops the map.
    offset = ring_match(
        text, r"^\s*set\s+pad_offset\s+\[expr\s+\{\$::env\((\w+)\)\s*\+\s*\$::env\((\w+)\)\}\]",
        "the pad offset", path)
    ring["offset_terms"] = offset.groups()
    side = ring_match(
        text, r"^\s*set\s+side_length\s+\[expr\s+\{\[ord::dbu_to_microns\s+\[\$die\s+dx\]\]\s*-\s*"
        r"2\s*\*\s*\(\$pad_offset\s*\+\s*\$::env\((\w+)\)\)\}\]", "the side length", path)
    ring["length_term"] = side.group(1)
    width = ring_match(
        text, r"^\s*set\s+span\s+\[expr\s+\{\[llength\s+\$entries\]\s*\*\s*\$pad_pitch\s*-\s*"
        r"\(\$pad_pitch\s*-\s*([0-9.]+)\)\}\]", "the group span", path)
    ring["width"] = float(width.group(1))
    ring_match(text, r"^\s*set\s+start\s+\[expr\s+\{\(\$side_length\s*-\s*\$span\)\s*/\s*2\.0\}\]",
               "the centred start", path)
    location = ring_match(
        text, r"^\s*set\s+location\s+\[expr\s+\{\$pad_offset\s*\+\s*\$::env\((\w+)\)\s*\+\s*\$start\}\]",
        "the first location", path)
    if location.group(1) != ring["length_term"]:
        raise MapError(f"{path}: the first location and the side length use different pad lengths")
    if not re.search(r"\*_\$\{side\}_\*", text):
        raise MapError(f"{path}: cannot find how supply pads are matched to a side")
    return ring


# FLOW CONFIGURATION
def read_config(path):
    settings = {}
    for line in read(path).splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def config_number(settings, name, path):
    try:
        return float(settings[name])
    except KeyError:
        raise MapError(f"{path}: no {name}")
    except ValueError:
        raise MapError(f"{path}: {name} is not a number")


def die_width(settings, path):
    try:
        x_min, _, x_max, _ = (float(value) for value in settings["DIE_AREA"].split())
    except KeyError:
        raise MapError(f"{path}: no DIE_AREA")
    except ValueError:
        raise MapError(f"{path}: DIE_AREA is not four numbers")
    return x_max - x_min


# CHIP TOP
def read_rtl(path):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.DOTALL)
    module = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.DOTALL)
    if not module:
        raise MapError(f"{path}: no module {TOP}")

    ports = {}
    for declaration in module.group(1).split(","):
        declaration = declaration.strip()
        match = re.fullmatch(r"(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)", declaration)
        if not match:
            raise MapError(f"{path}: cannot parse port declaration '{declaration}'")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = "input" if direction == "input" else "output"
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = "input" if direction == "input" else "output"

    pads = []
    for match in re.finditer(r"\b(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*?)\)\s*;", module.group(2), re.DOTALL):
        cell, instance, connections = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        pads.append({"cell": cell, "instance": instance, "pad": pins.get("pad")})
    return ports, pads


# PAD MAP
def build_map(ring, settings, config_path, ports, pads):
    problems = []
    offset = sum(config_number(settings, name, config_path) for name in ring["offset_terms"])
    length = config_number(settings, ring["length_term"], config_path)
    width = die_width(settings, config_path)
    side_length = width - 2 * (offset + length)

    signal_pads = {}
    for pad in pads:
        if pad["pad"] is None:
            continue
        if pad["pad"] in signal_pads:
            problems.append(f"port {pad['pad']} has two pads")
        signal_pads[pad["pad"]] = pad
    supply_cells = {master: kind for kind, master in ring["supply_masters"].items()}

    placed = {}
    for row, entries in ring["order"].items():
        side = row[3:].lower()
        supplies = {kind: sorted((pad["instance"] for pad in pads
                                  if pad["cell"] == master and f"_{side}_" in pad["instance"]),
                                 key=dictionary_key)
                    for kind, master in ring["supply_masters"].items()}

        span = len(entries) * ring["pitch"] - (ring["pitch"] - ring["width"])
        start = ring["first_offset"].get(row, (side_length - span) / 2.0)
        if start < 0 or start + span > side_length:
            problems.append(f"{row} group of {len(entries)} pads does not fit its side of "
                            f"{side_length:.1f} um")
        location = offset + length + start

        rows = []
        for entry in entries:
            if entry in supplies:
                if not supplies[entry]:
                    problems.append(f"{row} needs another {entry} pad")
                    location += ring["pitch"]
                    continue
                instance = supplies[entry].pop(0)
                pad = next(pad for pad in pads if pad["instance"] == instance)
                rows.append({"net": entry, "direction": "supply", "domain": DOMAINS.get(entry, "?"),
                             "interface": "supply", "cell": pad["cell"], "instance": instance,
                             "centre": location + ring["width"] / 2.0})
            elif entry not in ports:
                problems.append(f"{row} entry {entry} is no port of {TOP}")
            elif entry not in signal_pads:
                problems.append(f"port {entry} reaches no pad")
            else:
                pad = signal_pads[entry]
                rows.append({"net": entry, "direction": ports[entry], "domain": SIGNAL_DOMAIN,
                             "interface": interface_of(entry), "cell": pad["cell"],
                             "instance": pad["instance"], "centre": location + ring["width"] / 2.0})
            location += ring["pitch"]
        for kind, names in supplies.items():
            if names:
                problems.append(f"{row} leaves {kind} pads unplaced: {' '.join(names)}")
        placed[row] = rows

    # CROSS CHECKS
    in_order = {row["instance"] for rows in placed.values() for row in rows}
    for pad in pads:
        if pad["instance"] not in in_order:
            problems.append(f"pad {pad['instance']} is in no side's order")
        if pad["pad"] is None and pad["cell"] not in supply_cells:
            problems.append(f"pad {pad['instance']} ({pad['cell']}) serves no port")
    ordered_ports = {row["net"] for rows in placed.values() for row in rows if row["direction"] != "supply"}
    for port in ports:
        if port not in signal_pads:
            problems.append(f"port {port} of {TOP} has no pad cell")
        elif port not in ordered_ports:
            problems.append(f"port {port} of {TOP} has no pad in the ring's order")
    for port, pad in signal_pads.items():
        if port not in ports:
            problems.append(f"pad {pad['instance']} connects to {port}, which is no port")
            continue
        expected = "sg13g2_IOPadIn" if ports[port] == "input" else "sg13g2_IOPadOut"
        if not pad["cell"].startswith(expected):
            problems.append(f"{ports[port]} {port} uses {pad['cell']}")
        if interface_of(port) is None:
            problems.append(f"port {port} belongs to no known interface")

    numbered = []
    for row, reverse in NUMBERING:
        if row not in placed:
            problems.append(f"no {row} in the ring's order")
            continue
        numbered.extend((row[3:].lower(), entry) for entry in
                        (reversed(placed[row]) if reverse else placed[row]))
    if set(placed) - {row for row, _ in NUMBERING}:
        problems.append(f"unknown rows {' '.join(sorted(set(placed) - {row for row, _ in NUMBERING}))}")

    total = len(numbered)
    supply = sum(1 for _, entry in numbered if entry["direction"] == "supply")
    if total != PACKAGE_PADS:
        problems.append(f"{total} pads placed, the package has {PACKAGE_PADS}")
    if supply != SUPPLY_PADS:
        problems.append(f"{supply} supply pads placed, the package has {SUPPLY_PADS}")
    if problems:
        raise MapError("; ".join(problems))
    return {"pads": numbered, "supply": supply, "die": width, "pitch": ring["pitch"],
            "first_offset": ring["first_offset"]}


def interface_of(port):
    for prefix, interface in INTERFACES:
        if port.startswith(prefix):
            return interface
    return None


# DOCUMENT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return f"{value:,.0f}" if value == int(value) else f"{value:,.1f}"


def render(pad_map):
    pads = pad_map["pads"]
    sides = sorted({side for side, _ in pads})
    per_side = {side: sum(1 for name, _ in pads if name == side) for side in sides}
    each = per_side[sides[0]] if len(set(per_side.values())) == 1 else None
    offsets = sorted(set(pad_map["first_offset"].values()))
    flush = " and ".join(row[3:].lower() for row, _ in NUMBERING if row in pad_map["first_offset"])
    centred = " and ".join(row[3:].lower() for row, _ in NUMBERING if row not in pad_map["first_offset"])

    text = [
        ".. Generated by scripts/pad_map.py from flow/mrc_chip/pad_ring.tcl, flow/mrc_chip/config.mk "
        "and rtl/chip/mrc_chip.v. Do not edit.",
        "",
        "Pad map",
        "=======",
        "",
    ]
    opening = (
        f"The chip is packaged in a {len(pads)}-pad QFN. The pad ring holds "
        f"{len(pads) - pad_map['supply']} signal pads and {pad_map['supply']} supply pads"
        + (f", {each} on each side," if each else ",")
        + f" at a pitch of {number(pad_map['pitch'])} um on a die of {number(pad_map['die'])} um square. "
        "Pads are numbered counter-clockwise as seen from above the die, and pad 1 is the "
        "west-most pad of the south side. The south side therefore runs west to east, the east "
        "side south to north, the north side east to west and the west side north to south."
    )
    placement = (
        "The centre column gives the middle of each pad along its side in die coordinates, x on "
        "the south and north sides and y on the west and east sides. The "
        f"{flush} groups start {' and '.join(number(value) for value in offsets)} um past the "
        f"south corner cells, and the {centred} groups are centred on their sides."
    )
    supplies = (
        "Every pad is joined to VDD, VSS, IOVDD and IOVSS through the rails of the abutted ring. "
        "A signal pad drives or receives its pin at the I/O supply (IOVDD and IOVSS, 3.3 V) and "
        "meets the core at the core supply (VDD and VSS, 1.2 V), so its domain is given as I/O."
    )
    for paragraph in (opening, placement, supplies):
        text.extend(wrap(paragraph))
        text.append("")

    header = ["pad", "side", "centre (um)", "port or net", "cell", "instance", "direction", "domain",
              "interface"]
    rows = []
    for index, (side, entry) in enumerate(pads, start=1):
        name = entry["net"] if entry["direction"] == "supply" else f"``{entry['net']}``"
        rows.append([str(index), side, f"{entry['centre']:.1f}", name, entry["cell"], entry["instance"],
                     entry["direction"], entry["domain"], entry["interface"]])
    text.extend(table(header, rows))
    return "\n".join(text) + "\n"


def wrap(paragraph, width=78):
    lines = []
    line = ""
    for word in paragraph.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Write or check the pad map of mrc_chip.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in memory and fail if the document differs")
    parser.add_argument("--ring", default=RING, help="pad ring script")
    parser.add_argument("--config", default=CONFIG, help="chip flow configuration")
    parser.add_argument("--rtl", default=RTL, help="chip top RTL")
    parser.add_argument("--doc", default=DOC, help="pad map document")
    arguments = parser.parse_args()

    try:
        ring = read_ring(arguments.ring)
        ports, pads = read_rtl(arguments.rtl)
        pad_map = build_map(ring, read_config(arguments.config), arguments.config, ports, pads)
    except MapError as error:
        fail(str(error))
    document = render(pad_map)
    summary = (f"{len(pad_map['pads'])} pads, {pad_map['supply']} supply, "
               f"{len(ports)} ports of {TOP} each on a pad")

    if not arguments.check:
        Path(arguments.doc).write_text(document)
        print(f"PAD MAP written to {shown(arguments.doc)}: {summary}")
        return
    try:
        committed = Path(arguments.doc).read_text()
    except OSError as error:
        fail(f"cannot read {shown(arguments.doc)}: {error.strerror}")
    if committed != document:
        difference = difflib.unified_diff(committed.splitlines(), document.splitlines(),
                                          shown(arguments.doc), "generated", lineterm="")
        for line in list(difference)[:40]:
            print(line)
        fail(f"{shown(arguments.doc)} differs from the generated map, run scripts/pad_map.py")
    print(f"PAD MAP PASS: {summary}, {shown(arguments.doc)} is current")


if __name__ == "__main__":
    main()
