#!/usr/bin/env python3

import re
import sys
from collections import Counter, defaultdict

UNITS = [
    ("rect_input", ["rect_input"]),
    ("rect_config", ["rect_config"]),
    ("rect_line_control", ["rect_line_control"]),
    ("rect_mesh_fetch", ["rect_mesh_fetch"]),
    ("rect_coord (x4)", ["rect_coord"]),
    ("rect_tap_fetch (x2)", ["rect_tap_fetch", "rect_tap_cache", "rect_write_pack"]),
    ("rect_bilinear (x4)", ["rect_bilinear"]),
    ("rect_output", ["rect_output"]),
    ("wrappers", ["rect_band_ram", "rect_mesh_ram", "rect_clock_gate", "rect_reset_sync"]),
    ("top level", ["szeged_rect"]),
]

CLASSES = [
    ("flop", r"^sg13g2_s?dfr"),
    ("mux", r"^sg13g2_mux"),
    ("xor", r"^sg13g2_x"),
    ("inverter", r"^sg13g2_inv"),
    ("tie", r"^sg13g2_tie"),
    ("macro", r"^RM_IHPSG13"),
    ("logic", r"^sg13g2_"),
]

MODULE = re.compile(r"^module\s+\\?(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+\\?(\S+)\s+\\?\S+\s*\($")


def parse(path):
    modules = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                name = found.group(1)
                modules[name] = []
                continue
            if line.startswith("endmodule"):
                name = None
                continue
            found = INSTANCE.match(line)
            if name is not None and found and found.group(1) not in ("module", "wire", "input", "output"):
                modules[name].append(found.group(1))
    return modules


def unit_of(module):
    base = module.split("$")[0]
    for unit, members in UNITS:
        if base in members:
            return unit
    sys.exit(f"UNIT CELLS FAIL: module {module} belongs to no unit")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    modules = parse(sys.argv[1])
    if "szeged_rect" not in modules:
        sys.exit("UNIT CELLS FAIL: no module szeged_rect in the netlist")

    counts = defaultdict(Counter)
    buffers = 0
    for module, masters in modules.items():
        unit = unit_of(module)
        for master in masters:
            if master in modules:
                continue
            if re.match(r"^sg13g2_buf", master):
                buffers += 1
                continue
            for cell_class, pattern in CLASSES:
                if re.match(pattern, master):
                    counts[unit][cell_class] += 1
                    break
            else:
                sys.exit(f"UNIT CELLS FAIL: unknown cell {master} in {module}")

    columns = [cell_class for cell_class, _ in CLASSES]
    print(f"{'unit':22s} {'cells':>7s} " + " ".join(f"{c:>8s}" for c in columns))
    total = Counter()
    for unit, _ in UNITS:
        cells = sum(counts[unit][c] for c in columns if c != "macro")
        total.update(counts[unit])
        print(f"{unit:22s} {cells:7d} " + " ".join(f"{counts[unit][c]:8d}" for c in columns))
    cells = sum(total[c] for c in columns if c != "macro")
    print(f"{'total':22s} {cells:7d} " + " ".join(f"{total[c]:8d}" for c in columns))
    print(f"buffers left out: {buffers}")


if __name__ == "__main__":
    main()
