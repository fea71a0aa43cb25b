#!/usr/bin/env python3
"""Runs the tap-fetch cycle model over rotated, zoomed and distorted meshes and counts missed reads."""

import argparse
import multiprocessing
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mesh_gen as mg
import rect_model as rm
import tap_fetch_cycle as tf

BANDS = (0, 11, 23)
ROTATIONS = (-5.0, -2.5, 0.0, 2.5, 5.0)
ZOOMS = (0.67, 0.8, 1.0, 1.25, 1.5)
DISTORTIONS = (-0.06, 0.0, 0.06)  # barrel, none, pincushion

# rotation, zoom, k1 and a name, for meshes that leave the envelope by a growing margin
OUTSIDE = (
    ("rotation 8", 8.0, 1.0, 0.0),
    ("rotation 5, zoom 0.67", 5.0, 0.67, 0.0),
    ("zoom 0.6", 0.0, 0.6, 0.0),
    ("rotation 10", 10.0, 1.0, 0.0),
    ("zoom 0.4", 0.0, 0.4, 0.0),
    ("rotation 20, zoom 0.8", 20.0, 0.8, 0.0),
    ("zoom 0.25", 0.0, 0.25, 0.0),
    ("rotation 45, zoom 0.5", 45.0, 0.5, 0.0),
    ("barrel 0.6, zoom 0.5", 0.0, 0.5, -0.6),
)

# x step (1/32 pixel) while the source rises (y+) and while it falls (y-) in y, for the turn meshes
TURN_STEPS = ((48, 48), (40, 40), (32, 32), (28, 48), (48, 28))
TURN_WIDTH = 192
TURN_HEIGHT = 512


# MESHES
def lane_split_mapping():
    """Rotation of 1 degree and zoom 1.05, shifted so that at row 390 the tap rows of an even pixel
    near x = 790 and its neighbour are 392/393 and 393/394 with both lanes on words 97 and 98."""
    base = mg.geometric(1.0, 1.05, 0.0)
    words = mg.build_mesh(base, base)
    cfg = rm.Config(1280, 800, 11, 0, words)
    points = rm.source_points(cfg, 390, 0)
    for offset in (0, 2, -2, 4, -4, 6, -6, 8, -8):
        x = 790 + offset
        (sx0, sy0), (sx1, sy1) = points[x], points[x + 1]
        for shift_x in range(-64, 65):
            for shift_y in range(-64, 65):
                if ((sx0 + shift_x) >> 5 == 783 and (sx1 + shift_x) >> 5 == 783
                        and (sy0 + shift_y) >> 5 == 392 and (sy1 + shift_y) >> 5 == 393):
                    return lambda x, y: (base(x, y)[0] + shift_x / 32.0, base(x, y)[1] + shift_y / 32.0)
    raise RuntimeError("no shift places the lane row change near x = 790")


def far_right_mapping():
    return lambda x, y: (x + 1023.5, y)


def turn_mapping(rising, falling, band):
    """y zigzag of +-1/8 pixel per pixel with a peak at x = 64 and a valley at x = 128, and an x step
    of rising or falling (1/32 pixel) while y rises or falls. From row to row the turns move by 1/8 pixel
    in y, up and down over 64 rows, and by 1/8 pixel in x every 8 rows. Over 512 rows each turn meets
    every pair of depth under a row boundary and x position in the word, both in 1/8 pixel (with B = 23;
    with a smaller B the source lies partly above the frame in the first 22 - B rows)."""

    def mapping(x, y):
        # x starts at 16 3/32 pixels, the offset at which no two rows repeat a pair
        period, part = divmod(x, 128)
        sx = (515 + y / 2.0 + 64 * period * (rising + falling) + rising * min(part, 64)
              + falling * max(part - 64, 0)) / 32.0
        sy = y + band - 22 + mg.triangle(y, 64, 8) + mg.triangle(x, 64, 8)
        return sx, sy

    return mapping


def mesh_of(spec, band):
    """(width, height, words) of a case."""
    kind = spec[0]
    if kind == "concrete turn":
        return 646, 28, mg.build_mesh(mg.grid_mesh(mg.row_turn), mg.grid_mesh(mg.all_border))
    if kind == "turn":
        mapping = turn_mapping(spec[1], spec[2], band)
        return TURN_WIDTH, TURN_HEIGHT, mg.build_mesh(mapping, mapping)
    if kind == "geometric":
        mapping = mg.geometric(spec[1], spec[2], spec[3])
    elif kind == "lane split":
        mapping = lane_split_mapping()
    else:
        mapping = far_right_mapping()
    return 1280, 800, mg.build_mesh(mapping, mapping)


def sample_rows(step):
    rows = set(range(0, 800, step)) | {1, 390, 799}
    return sorted(rows)


# ONE MESH AND BAND
def run_case(task):
    name, spec, band, rows, slots, queue_depth, preload_beats = task
    width, height, words = mesh_of(spec, band)
    cfg = rm.Config(width, height, band, 0, words)
    result = {"name": name, "band": band, "rows": 0, "outside": 0, "miss_inside": 0, "miss_outside": 0,
              "beats_missed": 0, "silent": 0, "peak_inside": 0, "peak": 0}
    for n in rows:
        inside = tf.row_in_envelope(cfg, n, 0)
        misses, peak, silent = tf.simulate_row(cfg, n, 0, slots, queue_depth, preload_beats)
        result["rows"] += 1
        result["outside"] += not inside
        result["beats_missed"] += misses
        result["silent"] += silent
        result["peak"] = max(result["peak"], peak)
        if inside:
            result["miss_inside"] += misses > 0
            result["peak_inside"] = max(result["peak_inside"], peak)
        else:
            result["miss_outside"] += misses > 0
    return result


def tasks(step, slots, queue_depth, preload_beats):
    rows = sample_rows(step)
    jobs = []
    for rotation in ROTATIONS:
        for zoom in ZOOMS:
            for k1 in DISTORTIONS:
                name = f"rot {rotation:+.1f} zoom {zoom:.2f} k1 {k1:+.2f}"
                for band in BANDS:
                    jobs.append((name, ("geometric", rotation, zoom, k1), band, rows, slots, queue_depth,
                                 preload_beats))
    for band in BANDS:
        jobs.append(("lane split at row 390", ("lane split",), band, sorted(set(rows) | {389, 391}), slots,
                     queue_depth, preload_beats))
    jobs.append(("far right, B = 0", ("far right",), 0, rows, slots, queue_depth, preload_beats))
    for name, rotation, zoom, k1 in OUTSIDE:
        jobs.append((name, ("geometric", rotation, zoom, k1), 11, rows, slots, queue_depth, preload_beats))
    # the turn meshes are short and run on every row at any step
    for rising, falling in TURN_STEPS:
        for band in BANDS:
            jobs.append((f"turns, dsx {rising} y+ {falling} y-", ("turn", rising, falling), band,
                         list(range(TURN_HEIGHT)), slots, queue_depth, preload_beats))
    jobs.append(("turn at x = 640, dsx 48 -> 28", ("concrete turn",), 0, list(range(28)), slots,
                 queue_depth, preload_beats))
    return jobs


def summary(results, slots, queue_depth, preload_beats, step, verbose):
    inside_meshes = [r for r in results if r["outside"] == 0]
    mixed = [r for r in results if 0 < r["outside"]]
    total_rows = sum(r["rows"] for r in results)
    outside_rows = sum(r["outside"] for r in results)
    flagged_inside = sum(r["miss_inside"] for r in results)
    flagged_outside = sum(r["miss_outside"] for r in results)
    silent = sum(r["silent"] for r in results)
    print(f"slots {slots}, queue {queue_depth}, preload beats {preload_beats}, "
          f"row step {step}, {len(results)} mesh and band cases, {total_rows} rows")
    if verbose:
        for r in results:
            print(f"  {r['name']:34s} B={r['band']:2d} rows {r['rows']:3d} outside {r['outside']:3d} "
                  f"missed rows in/out {r['miss_inside']}/{r['miss_outside']} beats {r['beats_missed']:5d} "
                  f"peak {r['peak']} silent {r['silent']}")
    print(f"cases wholly inside the envelope: {len(inside_meshes)}, with rows outside: {len(mixed)}")
    print(f"rows inside the envelope: {total_rows - outside_rows}, flagged: {flagged_inside}")
    print(f"rows outside the envelope: {outside_rows}, flagged: {flagged_outside}")
    print(f"worst queue occupancy inside: {max(r['peak_inside'] for r in results)}, "
          f"anywhere: {max(r['peak'] for r in results)}")
    print(f"wrong taps not flagged: {silent}")
    print("outside meshes (B = 11):")
    for r in results:
        if r["name"] in {o[0] for o in OUTSIDE}:
            print(f"  {r['name']:26s} rows outside {r['outside']:3d}/{r['rows']}, flagged {r['miss_outside']:3d}, "
                  f"missed beats {r['beats_missed']}")
    return (slots, queue_depth, len(results), total_rows, total_rows - outside_rows, flagged_inside,
            outside_rows, flagged_outside, silent)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--step", type=int, default=24, help="simulate every step-th output row")
    parser.add_argument("--slots", type=str, default=str(tf.SLOTS), help="slots per macro, or a list such as 6,5,4")
    parser.add_argument("--queue", type=str, default=str(tf.QUEUE_DEPTH), help="queue depth, or a list")
    parser.add_argument("--preload", type=int, default=tf.PRELOAD_BEATS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verbose", action="store_true", help="print every mesh and band")
    args = parser.parse_args()

    settings = [(int(s), int(q)) for q in args.queue.split(",") for s in args.slots.split(",")]
    lines = []
    with multiprocessing.Pool(args.jobs) as pool:
        for slots, queue_depth in settings:
            began = time.time()
            results = pool.map(run_case, tasks(args.step, slots, queue_depth, args.preload), chunksize=1)
            lines.append(summary(results, slots, queue_depth, args.preload, args.step, args.verbose))
            print(f"runtime {time.time() - began:.0f} s")

    if len(settings) > 1:
        print("slots queue  cases   rows  inside flagged  outside flagged  silent")
        for line in lines:
            print("{:5d} {:5d} {:6d} {:6d} {:7d} {:7d} {:8d} {:7d} {:7d}".format(*line))

    # A setting fails on any flagged row inside the envelope or any wrong tap in an unflagged row.
    failed = sum(line[5] + line[8] for line in lines)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
