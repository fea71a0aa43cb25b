#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from collections import defaultdict

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BRANCH_COLUMNS = ["instance", "master", "kind", "branch", "level", "unit"]
TOLERANCE = 0.001

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"^sg13g2_(sdfrbpq|sdfrbp|sdfbbp|dfrbpq|dfrbp)_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_[12]P_\d+x\d+_c\d(_bm_bist)?$")
COMBINATIONAL = re.compile(
    r"^sg13g2_(buf|inv|dlygate4sd[123]|and[234]|or[234]|nand[234]b?|nor[234]b?|xor2|xnor2|mux[24]"
    r"|a21oi?|a22oi|a221oi|o21ai|ebufn|einvn)_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|antennanp|tiehi|tielo)$")
ACTIVITY = re.compile(r'^set "::so::activity\(([^")]+)\)" \{(\S+) (\S+)\}$')
NAMED_UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")

KINDS = [
    ("tree", "clock-tree buffers"),
    ("load", "dummy loads"),
    ("gate", "clock gates"),
    ("flop", "flops"),
    ("combinational", "combinational"),
    ("macro", "macros"),
    ("physical", "fill, antenna and tie"),
]
CLOCK_KINDS = {"tree", "load", "gate"}


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_power(path, failures):
    rows = {}
    file_total = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            failures.append(f"{path}: header is {' '.join(header)}, expected {' '.join(POWER_COLUMNS)}")
            return rows, file_total
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                failures.append(f"{path} line {line_number}: {len(fields)} columns, expected {len(POWER_COLUMNS)}")
                continue
            try:
                internal, switching, leakage, total = (number(field) for field in fields[2:])
            except ValueError:
                failures.append(f"{path} line {line_number}: power not a number: {' '.join(fields[2:])}")
                continue
            name, cell = fields[0], fields[1]
            if not name or not cell:
                failures.append(f"{path} line {line_number}: empty instance or cell name")
                continue
            if name in rows:
                failures.append(f"{path} line {line_number}: instance {name} listed twice")
                continue
            rows[name] = (cell, total * 1e3)
            file_total += total * 1e3
    return rows, file_total


def read_branches(path, failures):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != BRANCH_COLUMNS:
            failures.append(f"{path}: header is {' '.join(header)}, expected {' '.join(BRANCH_COLUMNS)}")
            return rows
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(BRANCH_COLUMNS):
                failures.append(f"{path} line {line_number}: {len(fields)} columns, expected {len(BRANCH_COLUMNS)}")
                continue
            name, master, kind, branch, level, unit = fields
            if level != "-" and not level.isdigit():
                failures.append(f"{path} line {line_number}: level {level} is not a number")
                continue
            rows[name] = (master, kind, branch, None if level == "-" else int(level), unit)
    return rows


# Only the assignments are read. The loop at the end of the file, which applies them, is left alone.
def read_activity(path, failures):
    activity = {}
    with open(path) as script:
        for line_number, line in enumerate(script, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.rstrip("\n"))
            try:
                if not found:
                    raise ValueError(line)
                # Brackets in a name are escaped for Tcl in the file and bare in the other tables.
                activity[found.group(1).replace("\\", "")] = (number(found.group(2)), number(found.group(3)))
            except ValueError:
                failures.append(f"{path} line {line_number}: activity not parsed: {line.strip()}")
    return activity


def classify(kind, master):
    if kind in ("tree", "load") and REPEATER.match(master):
        return kind
    if kind == "gate" and GATE.match(master):
        return "gate"
    if kind == "register" and FLOP.match(master):
        return "flop"
    if kind == "macro" and MACRO.match(master):
        return "macro"
    if kind == "logic" and PHYSICAL.match(master):
        return "physical"
    if kind == "logic" and COMBINATIONAL.match(master):
        return "combinational"
    return None


def origin(name):
    if name.startswith("clkbuf_"):
        return "``clkbuf_*`` (tree)"
    if name.startswith("delaybuf_"):
        return "``delaybuf_*`` (latency)"
    if "_clock_buffer" in name:
        return "``*_clock_buffer`` (macro clock)"
    return "other names"


def size_key(master):
    found = re.search(r"_(\d+)$", master)
    return (re.sub(r"_\d+$", "", master), int(found.group(1)) if found else 0)


def mw(value):
    return f"{value:.3f}"


def table(caption, header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        text = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(text)).rstrip()

    print(f".. table:: {caption}")
    print()
    print(border)
    print(line(cells[0]))
    print(border)
    for row in cells[1:]:
        print(line(row))
    print(border)
    print()


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by kind, clock branch and unit.")
    parser.add_argument("instances", help="power/instances.tsv of the sign-off run")
    parser.add_argument("branches", help="table written by scripts/clock_branches.tcl")
    parser.add_argument("activity", help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--figures", help="report.json of the sign-off run, whose power figures must agree")
    arguments = parser.parse_args()

    failures = []
    for path in [arguments.instances, arguments.branches, arguments.activity] + (
            [arguments.figures] if arguments.figures else []):
        try:
            open(path).close()
        except OSError as error:
            print(f"POWER REPORT FAIL: cannot read {path}: {error.strerror}")
            sys.exit(1)

    power, file_total = read_power(arguments.instances, failures)
    branches = read_branches(arguments.branches, failures)
    activity = read_activity(arguments.activity, failures)
    if not power:
        failures.append(f"{arguments.instances}: no instance")
    if activity.get("clk", (0.0, 0.0))[0] <= 0:
        failures.append(f"{arguments.activity}: no toggling activity for clk")

    # CLASSES
    gates = {name for name, entry in branches.items() if entry[1] == "gate"}
    instances = []
    for name, (cell, total) in power.items():
        if name not in branches:
            failures.append(f"instance {name} ({cell}) missing from the branch table")
            continue
        master, kind, branch, level, unit = branches[name]
        if master != cell:
            failures.append(f"instance {name} is {cell} in the power table and {master} in the branch table")
            continue
        cell_class = classify(kind, master)
        if cell_class is None:
            failures.append(f"instance {name} ({master}, {kind}) falls in no class")
            continue
        if cell_class in ("flop", "macro") and branch != "free" and branch not in gates:
            failures.append(f"{cell_class} {name} has no clock branch ({branch})")
            continue
        if cell_class in CLOCK_KINDS:
            unit = "clock tree"
        else:
            found = NAMED_UNIT.match(name)
            if found:
                unit = found.group(1)
        instances.append((name, master, cell_class, branch, level, unit, total))

    # GATE OPEN FRACTIONS
    open_fraction = {"free": 1.0}
    for gate in sorted(gates):
        pin = f"{gate}.GCLK"
        if pin not in activity:
            failures.append(f"gate {gate} has no activity entry {pin}")
        elif not failures:
            open_fraction[gate] = activity[pin][0] / activity["clk"][0]

    if failures:
        for message in failures[:20]:
            print(f"POWER REPORT FAIL: {message}")
        if len(failures) > 20:
            print(f"POWER REPORT FAIL: {len(failures) - 20} more")
        sys.exit(1)

    print(f"power of {arguments.instances}")
    print(f"branches of {arguments.branches}, activity of {arguments.activity}")
    print(f"{len(instances):,} instances, {file_total:.3f} mW in the power table")
    print()

    # BY KIND
    kind_count = defaultdict(int)
    kind_power = defaultdict(float)
    for _, _, cell_class, _, _, _, total in instances:
        kind_count[cell_class] += 1
        kind_power[cell_class] += total
    kind_total = sum(kind_power.values())
    rows = [[label, f"{kind_count[key]:,}", mw(kind_power[key]), f"{100 * kind_power[key] / kind_total:.1f}"]
            for key, label in KINDS]
    clock_power = sum(kind_power[key] for key in CLOCK_KINDS)
    rows.append(["clock network", f"{sum(kind_count[key] for key in CLOCK_KINDS):,}", mw(clock_power),
                 f"{100 * clock_power / kind_total:.1f}"])
    rows.append(["total", f"{len(instances):,}", mw(kind_total), "100.0"])
    table("Power by cell kind", ["kind", "cells", "mW", "%"], rows)

    # CLOCK TREE
    by_master = defaultdict(lambda: [0, 0.0, 0, 0.0])
    by_level = defaultdict(lambda: [0, 0.0, 0, 0.0])
    by_origin = defaultdict(lambda: [0, 0.0])
    for name, master, cell_class, _, level, _, total in instances:
        if cell_class not in ("tree", "load"):
            continue
        column = 0 if cell_class == "tree" else 2
        for group in (by_master[master], by_level[level]):
            group[column] += 1
            group[column + 1] += total
        if cell_class == "tree":
            by_origin[origin(name)][0] += 1
            by_origin[origin(name)][1] += total
    header = ["master", "buffers", "mW", "loads", "loads mW"]
    rows = [[master, f"{entry[0]:,}", mw(entry[1]), f"{entry[2]:,}", mw(entry[3])]
            for master, entry in sorted(by_master.items(), key=lambda item: size_key(item[0]))]
    sums = [sum(entry[index] for entry in by_master.values()) for index in range(4)]
    rows.append(["total", f"{sums[0]:,}", mw(sums[1]), f"{sums[2]:,}", mw(sums[3])])
    table("Clock-tree buffers and dummy loads by master", header, rows)

    rows = [[str(level), f"{entry[0]:,}", mw(entry[1]), f"{entry[2]:,}", mw(entry[3])]
            for level, entry in sorted(by_level.items())]
    rows.append(["total", f"{sums[0]:,}", mw(sums[1]), f"{sums[2]:,}", mw(sums[3])])
    table("Clock-tree buffers and dummy loads by level from the clock port", ["level"] + header[1:], rows)

    rows = [[name, f"{entry[0]:,}", mw(entry[1])] for name, entry in sorted(by_origin.items())]
    rows.append(["total", f"{sums[0]:,}", mw(sums[1])])
    table("Clock-tree buffers by name", ["name", "buffers", "mW"], rows)

    # BY BRANCH
    branch_rows = defaultdict(lambda: defaultdict(float))
    for _, _, cell_class, branch, _, _, total in instances:
        if cell_class == "combinational":
            if branch in open_fraction:
                branch_rows[branch]["logic mW"] += total
            continue
        if cell_class == "physical":
            continue
        group = "tree" if cell_class in CLOCK_KINDS else cell_class
        branch_rows[branch][group] += 1
        branch_rows[branch][group + " mW"] += total
    header = ["branch", "open", "flops", "flops mW", "macros", "macros mW", "tree cells", "tree mW",
              "logic mW", "mW"]
    keys = ["flop", "flop mW", "macro", "macro mW", "tree", "tree mW", "logic mW"]
    rows = []
    sums = defaultdict(float)
    for branch in ["free"] + sorted(gates):
        entry = branch_rows[branch]
        total = entry["flop mW"] + entry["macro mW"] + entry["tree mW"] + entry["logic mW"]
        for key in keys:
            sums[key] += entry[key]
        sums["total"] += total
        label = "free-running" if branch == "free" else branch
        rows.append([label, f"{open_fraction[branch]:.3f}"]
                    + [f"{int(entry[key]):,}" if not key.endswith("mW") else mw(entry[key]) for key in keys]
                    + [mw(total)])
    rows.append(["total", ""] + [f"{int(sums[key]):,}" if not key.endswith("mW") else mw(sums[key]) for key in keys]
                + [mw(sums["total"])])
    table("Power by clock branch (tree cells include the gate and dummy loads)", header, rows)

    # BY UNIT
    unit_count = defaultdict(int)
    unit_flops = defaultdict(int)
    unit_power = defaultdict(float)
    for _, _, cell_class, _, _, unit, total in instances:
        unit_count[unit] += 1
        unit_flops[unit] += cell_class == "flop"
        unit_power[unit] += total
    unit_total = sum(unit_power.values())
    rows = [[unit, f"{unit_count[unit]:,}", f"{unit_flops[unit]:,}", mw(unit_power[unit]),
             f"{100 * unit_power[unit] / unit_total:.1f}"]
            for unit in sorted(unit_power, key=lambda unit: (-unit_power[unit], unit))]
    rows.append(["total", f"{sum(unit_count.values()):,}", f"{sum(unit_flops.values()):,}", mw(unit_total), "100.0"])
    table("Power by unit", ["unit", "cells", "flops", "mW", "%"], rows)

    # TOTALS
    checks = [("kind table", kind_total, file_total), ("unit table", unit_total, file_total)]
    if arguments.figures:
        with open(arguments.figures) as source:
            figures = json.load(source).get("figures", {})
        for label, key, value in [("sign-off power_mw", "power_mw", kind_total),
                                  ("sign-off clock_power_mw", "clock_power_mw", clock_power),
                                  ("sign-off sequential_power_mw", "sequential_power_mw", kind_power["flop"]),
                                  ("sign-off macro_power_mw", "macro_power_mw", kind_power["macro"])]:
            if key not in figures:
                failures.append(f"{arguments.figures}: no figure {key}")
                continue
            checks.append((label, value, figures[key]))
    for label, value, reference in checks:
        difference = abs(value - reference) / reference if reference else abs(value)
        verdict = "ok" if difference <= TOLERANCE else "MISMATCH"
        print(f"{label:30s} {value:10.4f} mW against {reference:10.4f} mW  {verdict}")
        if verdict != "ok":
            failures.append(f"{label} {value:.4f} mW differs from {reference:.4f} mW by more than {100 * TOLERANCE:g}%")
    print()

    if failures:
        for message in failures:
            print(f"POWER REPORT FAIL: {message}")
        sys.exit(1)
    print("POWER REPORT PASS")


if __name__ == "__main__":
    main()
