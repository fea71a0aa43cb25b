#!/usr/bin/env python3
"""Writes mutant_slots.hex, a mesh whose output row 70 needs all five slots of the odd macros."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import mesh_gen as mg

NAME = "mutant_slots"

# Row 390 of the sweep case with -2.5 degrees and barrel distortion at B = 0, moved up by 320 rows (a
# multiple of 64 and of 8), so that grid rows, tap row parity and the half-row bits of the tags stay as
# they were. With four slots in an odd macro the cycle model misses two beats in this row.
SHIFT = 320


def shifted(mapping, rows):
    def moved(x, y):
        sx, sy = mapping(x, y + rows)
        return sx, sy - rows
    return moved


def main():
    mapping = shifted(mg.geometric(-2.5, 1.0, -0.06), SHIFT)
    words = mg.build_mesh(mapping, mapping)
    with open(os.path.join(HERE, NAME + ".hex"), "w") as handle:
        handle.write(f"// tests/cases/{NAME}.py\n")
        for word in words:
            handle.write(f"{word & 0xFFFF:04x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
