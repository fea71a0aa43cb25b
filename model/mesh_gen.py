#!/usr/bin/env python3
"""Writes the displacement meshes of the testbench to tests/cases as $readmemh files."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rect_model as rm

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# CAMERA MAPPINGS
def geometric(rotation=0.0, zoom=1.0, k1=0.0, out_center=(640.0, 400.0), src_center=None):
    """Source point of output pixel (x, y) for a rotated, zoomed and radially distorted view."""
    if src_center is None:
        src_center = out_center
    cos_a = math.cos(math.radians(rotation))
    sin_a = math.sin(math.radians(rotation))

    def mapping(x, y):
        u = (x - out_center[0]) / zoom
        v = (y - out_center[1]) / zoom
        u, v = cos_a * u - sin_a * v, sin_a * u + cos_a * v
        scale = 1.0 + k1 * (u * u + v * v) / (800.0 * 800.0)
        return src_center[0] + u * scale, src_center[1] + v * scale

    return mapping


def triangle(x, half_period, height):
    """Zigzag of the given height that rises over half_period pixels and falls over the next."""
    phase = x % (2 * half_period)
    return height * (phase if phase <= half_period else 2 * half_period - phase) / half_period


def combine(x_map, y_map):
    return lambda x, y: (x_map(x, y), y_map(x, y))


def by_grid_row(first_rows, split_row, last_rows):
    return lambda x, y: first_rows(x, y) if y < split_row else last_rows(x, y)


# EDGE PATTERNS (pixels)
def left_edge_x(x, y):
    return x / 2 - 2 if x <= 64 else x - 34


def right_edge_x(x, y):
    return x + 1021.5 if x <= 256 else 1277.5 + (x - 256) / 2


def top_edge_y(x, y):
    return y / 2 - 1.5 if y <= 64 else y - 33.5


def bottom_edge_y(x, y):
    return 798.5 + y / 2


def bottom_frame_y(x, y):
    return 400.5 + y / 2


# MESH FILE
def build_mesh(left, right):
    words = []
    for gy in range(rm.GRID_ROWS):
        for gx in range(rm.GRID_COLUMNS):
            x, y = 64.0 * gx, 64.0 * gy
            for mapping in (left, right):
                sx, sy = mapping(x, y)
                for value in (sx - x, sy - y):
                    word = int(math.floor(32.0 * value + 0.5))
                    words.append(max(-32768, min(32767, word)))
    return words


def write_mesh(name, words):
    path = os.path.join(CASES, name + ".hex")
    with open(path, "w") as handle:
        handle.write(f"// model/mesh_gen.py {name}\n")
        for word in words:
            handle.write(f"{word & 0xFFFF:04x}\n")
    return path


def zigzag_y(offset, phase=0.0):
    return lambda x, y: y + offset + triangle(x + phase, 64, 8)


def constant_x(value):
    return lambda x, y: value


def stepped_x(start, step):
    return lambda x, y: start + step * x


def ramp_x(start, step, knee):
    return lambda x, y: start + step * min(x, knee)


def growing_load(start, offset, phase, final_step, final_height):
    """x step and zigzag height rise from 1.5 and 8 pixels at grid row 0 to the final values at grid
    row 1, so the rows of the first grid cell leave the envelope by a growing margin."""

    def mapping(x, y):
        share = min(y / 64.0, 1.0)
        step = 1.5 + (final_step - 1.5) * share
        height = 8.0 + (final_height - 8.0) * share
        return start + step * min(x, 1270.0 / step), y + offset + triangle(x + phase, 64, height)

    return mapping


# GRID MESHES
def grid_mesh(values):
    """Mapping whose mesh holds values(gx, gy) = (dx, dy), in 1/32 pixel, at every grid point."""

    def mapping(x, y):
        dx, dy = values(round(x / 64.0), round(y / 64.0))
        return x + dx / 32.0, y + dy / 32.0

    return mapping


def all_border(gx, gy):
    return 0, 32767


def four_misses(gx, gy):
    return 5360 - 2048 * gx, -289 + 128 * gx


def row_turn(gx, gy):
    if gy == 0:
        return -10240 + 1024 * gx, -412 if gx % 2 == 0 else -156
    k = gx // 2
    dx = -7 - 1024 * k if gx % 2 == 0 else -2055 - 1024 * k
    return dx, (-395, -651, -907, -651)[gx % 4]


def row_turn_even(gx, gy):
    dx, dy = row_turn(gx, gy)
    return dx, dy + 32


# MESHES: name -> (left, right, width, height, band)
MESHES = {
    "identity": (lambda x, y: (x, y), lambda x, y: (x, y), 1280, 800, 11),
    "workload": (geometric(0.6, 1.01, 0.01),
                 geometric(-0.4, 0.995, -0.008, src_center=(643.2, 398.3)), 1280, 800, 11),
    "rot5": (geometric(5.0, 1.0, 0.0, (640.0, 0.0), (640.0, 6.0)),
             geometric(-5.0, 1.0, 0.0, (640.0, 0.0), (641.5, 6.5)), 1280, 2, 11),
    "zoom067": (geometric(0.0, 0.67, 0.0, (640.0, 0.0), (640.0, 4.0)),
                geometric(2.0, 0.67, 0.0, (640.0, 0.0), (637.25, 5.0)), 1280, 2, 11),
    "zoom150": (geometric(0.0, 1.5, 0.02, (640.0, 0.0), (640.0, 5.0)),
                geometric(-1.5, 1.5, -0.02, (640.0, 0.0), (640.5, 4.5)), 1280, 2, 11),
    "lanes": (geometric(1.0, 1.05, 0.0, (640.0, 0.0), (640.0, 11.5)),
              geometric(1.0, 1.05, 0.0, (640.0, 0.0), (640.3, 11.6)), 1280, 4, 23),
    "env_a": (combine(constant_x(320.40625), zigzag_y(0.25)),
              combine(stepped_x(160.1875, 1.5), lambda x, y: y + 4.5), 640, 2, 8),
    "env_b": (combine(stepped_x(160.8125, 1.5), zigzag_y(0.75)),
              combine(constant_x(300.0), zigzag_y(0.5, 64.0)), 640, 2, 8),
    "env_c": (combine(constant_x(410.59375), lambda x, y: y + 3.25),
              combine(stepped_x(100.0, 1.5), zigzag_y(0.125, 64.0)), 640, 2, 8),
    "outside": (by_grid_row(combine(stepped_x(0.0, 4.0), zigzag_y(-8.0)), 32,
                            combine(stepped_x(0.0, 1.0), zigzag_y(-8.0))),
                by_grid_row(combine(lambda x, y: 512.0 - 2.0 * x, zigzag_y(-7.5, 64.0)), 32,
                            combine(stepped_x(0.0, 1.0), zigzag_y(-7.5, 64.0))), 256, 60, 0),
    "border_a": (combine(left_edge_x, top_edge_y), combine(right_edge_x, bottom_edge_y), 320, 5, 2),
    "border_b": (combine(right_edge_x, bottom_edge_y), combine(left_edge_x, top_edge_y), 320, 5, 2),
    "bottom": (by_grid_row(lambda x, y: (x + 0.25 + (y - 400) * 0.01, y + 11.5 + (x - 160) * 0.05), 740,
                           combine(left_edge_x, bottom_frame_y)),
               by_grid_row(lambda x, y: (x - 0.4, y + 11.5 - (x - 160) * 0.05), 740,
                           combine(right_edge_x, bottom_frame_y)), 320, 800, 23),
    "far_right": (lambda x, y: (x + 1023.5, y), lambda x, y: (x + 1023.97, y + 0.5), 64, 4, 0),
    "corner": (combine(ramp_x(0.0, 1.5, 832), zigzag_y(15.125)),
               combine(ramp_x(1.7, 1.5, 832), zigzag_y(15.375, 64.0)), 1280, 32, 23),
    "ramp": (growing_load(0.0, 3.125, 0.0, 4.0, 8.0), growing_load(1.7, 3.375, 64.0, 4.0, 8.0), 1280, 64, 23),
    "ramp_zigzag": (growing_load(0.0, 3.125, 0.0, 3.0, 16.0), growing_load(1.7, 3.375, 64.0, 3.0, 16.0),
                    1280, 64, 23),
    "four_misses": (grid_mesh(four_misses), grid_mesh(all_border), 1152, 40, 6),
    "row_turn": (grid_mesh(row_turn), grid_mesh(all_border), 646, 28, 0),
    "row_turn_b": (grid_mesh(row_turn_even), grid_mesh(row_turn), 646, 28, 0),
    "barrel": (geometric(0.0, 1.0, -0.06), geometric(0.0, 1.0, -0.06), 1280, 80, 23),
}


def report(name, words, width, height, band):
    cfg = rm.Config(width, height, band, 0x5A, words)
    rows = range(height) if height <= 64 else list(range(0, height, 7)) + [height - 1]
    outside = [n for n in rows if not rm.row_in_envelope(cfg, n)]
    splits = sum(rm.lane_row_changes(cfg, n, 0) + rm.lane_row_changes(cfg, n, 1) for n in range(min(height, 4)))
    text = f"{name:10s} W={width:4d} H={height:3d} B={band:2d} rows outside: {len(outside):3d}"
    if outside:
        text += f" ({outside[0]}..{outside[-1]})"
    return text + f", lane row changes in rows 0-3: {splits}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="meshes to write (default: all)")
    parser.add_argument("--check", action="store_true", help="report the envelope of each mesh")
    args = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    for name in args.names or MESHES:
        left, right, width, height, band = MESHES[name]
        words = build_mesh(left, right)
        write_mesh(name, words)
        if args.check:
            print(report(name, words, width, height, band))
    return 0


if __name__ == "__main__":
    sys.exit(main())
