#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

LIMIT = 6
TOP = "mrc_fill"
SYNTHESIS_TIMEOUT = 300
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIBERTY = KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"

# The left and centre window columns hold columns c - 1 and c. Every result also
# takes a later read through the right column or the read register (column c + 1,
# or the second read of column 31 at the tile edge), so a path through these two
# never carries the last read that a result needs.
LOOK_AHEAD = ("u_lanes.u_window.left_column", "u_lanes.u_window.centre_column")


def fail(message):
    print(f"FILL LOOP FAIL: {message}")
    sys.exit(1)


# LIBERTY
def sequential_cells(path):
    """Data pins of every flip-flop and latch, and an empty set for other state-holding cells."""
    cells = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            if name is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                cells.setdefault(name, set())
            match = re.match(r"\s*(next_state|data_in)\s*:\s*\"([^\"]*)\"", line)
            if match:
                cells.setdefault(name, set()).update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
    return cells


def cell_names(path):
    with open(path) as liberty:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", liberty.read(), re.MULTILINE))


# SYNTHESIS
def synthesize(rtl, work):
    netlist = work / f"{TOP}.json"
    log = work / "yosys.log"
    environment = dict(os.environ, FILL_RTL=str(rtl), FILL_NETLIST=str(netlist))
    command = ["yosys", "-q", "-l", str(log), "-c", str(SCRIPT)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=SYNTHESIS_TIMEOUT)
    except FileNotFoundError:
        fail("yosys not found")
    except subprocess.TimeoutExpired:
        fail(f"synthesis timed out after {SYNTHESIS_TIMEOUT} s")
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout + result.stderr)
        fail(f"synthesis failed (see {log})")
    return netlist


# NETLIST
class Netlist:
    def __init__(self, path, sequential, macros):
        with open(path) as netlist:
            module = json.load(netlist)["modules"][TOP]
        self.cells = module["cells"]
        self.sequential = sequential
        self.macros = macros
        self.loads = {}
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))

        # A bit of a register has several names after flattening. The name whose bits
        # all come from registers is taken, since it is the register's own.
        self.bit_names = {}
        self.aliases = {}
        ranks = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name") or name.startswith("$"):
                continue
            registered = all(not isinstance(bit, str) and bit in self.driver
                             and self.kind(self.driver[bit][0]) == "register" for bit in net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = f"{name}[{offset + index}]" if len(net["bits"]) > 1 else name
                self.aliases.setdefault(bit, set()).add(label)
                rank = (registered, label.count("."), -len(label))
                if bit not in ranks or rank > ranks[bit]:
                    ranks[bit] = rank
                    self.bit_names[bit] = label

    def kind(self, cell):
        cell_type = self.cells[cell]["type"]
        if cell_type in self.macros:
            return "macro"
        if cell_type in self.sequential:
            return "register"
        return "logic"

    def outputs(self, cell):
        directions = self.cells[cell]["port_directions"]
        return [bit for pin, bits in self.cells[cell]["connections"].items()
                if directions[pin] == "output" for bit in bits if not isinstance(bit, str)]

    def inputs(self, cell, data_only):
        cell_type = self.cells[cell]["type"]
        directions = self.cells[cell]["port_directions"]
        return [bit for pin, bits in self.cells[cell]["connections"].items()
                if directions[pin] != "output" and (not data_only or pin in self.sequential.get(cell_type, ()))
                for bit in bits if not isinstance(bit, str)]

    def named(self, cell, prefixes):
        return any(label.startswith(prefixes) for bit in self.outputs(cell) for label in self.aliases.get(bit, ()))

    def name(self, cell):
        bits = self.outputs(cell)
        return self.bit_names.get(bits[0], cell) if bits else cell


# WALK
def forward_bits(netlist, start):
    """Every bit that data from the start bits can reach, through registers too."""
    seen = set(start)
    queue = deque(start)
    while queue:
        bit = queue.popleft()
        for cell, pin, _ in netlist.loads.get(bit, []):
            kind = netlist.kind(cell)
            if kind == "macro":
                continue
            if kind == "register" and pin not in netlist.sequential[netlist.cells[cell]["type"]]:
                continue
            for out in netlist.outputs(cell):
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return seen


def backward_bits(netlist, start):
    """Every bit whose value can reach the end bits, through registers too."""
    seen = set(start)
    queue = deque(start)
    while queue:
        bit = queue.popleft()
        if bit not in netlist.driver:
            continue
        cell, _, _ = netlist.driver[bit]
        kind = netlist.kind(cell)
        if kind == "macro":
            continue
        for source in netlist.inputs(cell, data_only=(kind == "register")):
            if source not in seen:
                seen.add(source)
                queue.append(source)
    return seen


def stage_edges(netlist, node, start, relevant, sinks):
    """Registers and SRAM inputs that the start bits reach through logic alone."""
    targets = set()
    seen = set(start)
    queue = deque(start)
    while queue:
        bit = queue.popleft()
        if bit in sinks:
            targets.add(sinks[bit])
        for cell, pin, _ in netlist.loads.get(bit, []):
            kind = netlist.kind(cell)
            if kind == "register":
                if pin in netlist.sequential[netlist.cells[cell]["type"]] and cell != node:
                    targets.add(cell)
                continue
            if kind == "macro":
                continue
            for out in netlist.outputs(cell):
                if out in relevant and out not in seen:
                    seen.add(out)
                    queue.append(out)
    return targets


def main():
    parser = argparse.ArgumentParser(description="Register stages of the fill loop, SRAM read to SRAM write.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder with common/ and fill/")
    parser.add_argument("--work", default="build/checks/fill_loop", help="folder for the netlist and log")
    arguments = parser.parse_args()

    for path in (CELL_LIBERTY, MACRO_LIBERTY, SCRIPT):
        if not path.is_file():
            fail(f"{path} not found")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(synthesize(Path(arguments.rtl), work), sequential_cells(CELL_LIBERTY),
                      cell_names(MACRO_LIBERTY))

    # SRAM PINS
    macros = sorted(cell for cell in netlist.cells if netlist.kind(cell) == "macro")
    if len(macros) != 6:
        fail(f"expected 6 fill SRAMs, found {len(macros)}")
    reads = {}
    sinks = {}
    for macro in macros:
        connections = netlist.cells[macro]["connections"]
        reads[macro] = [bit for bit in connections["A_DOUT"] if not isinstance(bit, str)]
        for index, bit in enumerate(connections["A_DIN"]):
            if not isinstance(bit, str):
                sinks[bit] = f"{macro} A_DIN[{index}]"
    sink_labels = set(sinks.values())

    # REGISTERS ON THE LOOP
    all_reads = [bit for bits in reads.values() for bit in bits]
    relevant = forward_bits(netlist, all_reads) & backward_bits(netlist, list(sinks))
    registers = sorted(cell for cell in netlist.cells if netlist.kind(cell) == "register"
                       and any(bit in relevant for bit in netlist.outputs(cell)))
    look_ahead = {cell for cell in registers if netlist.named(cell, LOOK_AHEAD)}
    if not look_ahead:
        fail("window look-ahead registers not found: " + ", ".join(LOOK_AHEAD))
    registers = [cell for cell in registers if cell not in look_ahead]

    # STAGE GRAPH
    # A register that feeds itself only holds its value, so that edge is dropped.
    successors = {}
    for macro in macros:
        successors[macro] = stage_edges(netlist, macro, reads[macro], relevant, sinks) - look_ahead
    for cell in registers:
        successors[cell] = stage_edges(netlist, cell, netlist.outputs(cell), relevant, sinks) - look_ahead

    # LONGEST PATH
    # Only what the reads reach without the look-ahead counts. A register left
    # unordered lies on a cycle, which has no depth.
    reachable = set(macros)
    queue = deque(macros)
    while queue:
        for target in successors.get(queue.popleft(), ()):
            if target not in reachable:
                reachable.add(target)
                queue.append(target)
    incoming = {node: 0 for node in reachable}
    for node in reachable:
        for target in successors.get(node, ()):
            incoming[target] += 1
    depth = {macro: 1 for macro in macros}
    previous = {}
    ordered = set()
    queue = deque(macros)
    while queue:
        node = queue.popleft()
        ordered.add(node)
        for target in successors.get(node, ()):
            stages = depth[node] + (0 if target in sink_labels else 1)
            if stages > depth.get(target, 0):
                depth[target] = stages
                previous[target] = node
            incoming[target] -= 1
            if incoming[target] == 0:
                queue.append(target)
    cycle = sorted(netlist.name(node) for node in reachable - ordered if node in netlist.cells)
    if cycle:
        fail("the loop registers form a cycle: " + ", ".join(cycle[:8]))

    # REPORT
    ends = sorted((label for label in sinks.values() if label in depth), key=lambda label: (-depth[label], label))
    if not ends:
        fail("no SRAM data input is reached from an SRAM data output")
    deepest = ends[0]
    path = [deepest]
    while path[-1] in previous:
        path.append(previous[path[-1]])
    path.reverse()
    counts = {}
    for label in ends:
        counts[depth[label]] = counts.get(depth[label], 0) + 1

    print(f"{len(ends)} SRAM data input bits reached from {len(macros)} SRAMs, "
          f"{len(look_ahead)} window look-ahead register bits left out")
    print("stages per data input bit: " + ", ".join(f"{stages}: {counts[stages]}" for stages in sorted(counts)))
    print(f"deepest path, {depth[deepest]} stages:")
    for stage, node in enumerate(path[:-1], start=1):
        label = f"{node} A_DOUT (read)" if node in macros else netlist.name(node)
        print(f"  {stage}  {label}")
    print(f"  -> {deepest}")
    if depth[deepest] > LIMIT:
        fail(f"{depth[deepest]} stages, limit {LIMIT}")
    print(f"FILL LOOP PASS: {depth[deepest]} stages, limit {LIMIT}")


if __name__ == "__main__":
    main()
