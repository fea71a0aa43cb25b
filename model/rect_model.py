#!/usr/bin/env python3
"""Bit-exact reference model of szeged_rect: pixels, line timing, error events and frame abort."""

import argparse
import sys
import zlib

# IMAGE AND MESH GEOMETRY
IMAGE_WIDTH = 1280
IMAGE_HEIGHT = 800
GRID_COLUMNS = 21
GRID_ROWS = 14
GRID_POINTS = GRID_COLUMNS * GRID_ROWS
MESH_WORDS = 4 * GRID_POINTS
PACKET_BEATS = 4 + MESH_WORDS
BAND_SPAN = 23
LATENCY = 14
ROW_BEATS = 1280

# ENVELOPE LIMITS (1/32 pixel)
STEP_X_MAX = 48
STEP_Y_MAX = 4


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Config:
    def __init__(self, width, height, band, border, mesh):
        self.width = width
        self.height = height
        self.band = band
        self.border = border & 0xFF
        self.mesh = [signed16(v) for v in mesh]

    def mesh_value(self, gx, gy, component):
        return self.mesh[4 * (gy * GRID_COLUMNS + gx) + component]


def read_mesh(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(signed16(int(line, 16)))
    if len(values) != MESH_WORDS:
        raise ValueError(f"{path}: {len(values)} words, expected {MESH_WORDS}")
    return values


def packet_fields_valid(width, height, band):
    return 2 <= width <= 1280 and width % 2 == 0 and 1 <= height <= 800 and 0 <= band <= 23


# TEST IMAGE
def pixel_value(frame, row, column, camera):
    """Pixel content driven by the testbench, the same function as in the bench."""
    h = (frame * 0x3C6EF372 + row * 0x9E3779B1 + column * 0x85EBCA77 + camera * 0xC2B2AE3D) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    return (h >> 8) & 0xFF


# COORDINATES
def vertical_sums(cfg, n, component):
    gy = n >> 6
    fy = n & 63
    return [(64 - fy) * cfg.mesh_value(j, gy, component) + fy * cfg.mesh_value(j, gy + 1, component)
            for j in range(GRID_COLUMNS)]


def displacement(sums, x):
    j = x >> 6
    fx = x & 63
    return (64 * sums[j] + fx * (sums[j + 1] - sums[j]) + 2048) >> 12


def displacement_direct(cfg, x, n, component):
    """Four-term form, used to cross-check the separable form."""
    gx, gy, fx, fy = x >> 6, n >> 6, x & 63, n & 63
    d00 = cfg.mesh_value(gx, gy, component)
    d10 = cfg.mesh_value(gx + 1, gy, component)
    d01 = cfg.mesh_value(gx, gy + 1, component)
    d11 = cfg.mesh_value(gx + 1, gy + 1, component)
    total = (64 - fx) * (64 - fy) * d00 + fx * (64 - fy) * d10 + (64 - fx) * fy * d01 + fx * fy * d11
    return (total + 2048) >> 12


def source_points(cfg, n, camera):
    """Source points (sx, sy) in 1/32 pixel for every output pixel of row n."""
    sums_x = vertical_sums(cfg, n, 2 * camera)
    sums_y = vertical_sums(cfg, n, 2 * camera + 1)
    return [(32 * x + displacement(sums_x, x), 32 * n + displacement(sums_y, x)) for x in range(cfg.width)]


def is_border(sx, sy):
    x0 = sx >> 5
    y0 = sy >> 5
    return x0 < -1 or x0 > IMAGE_WIDTH - 1 or y0 < -1 or y0 > IMAGE_HEIGHT - 1


def band_limits(n, band):
    return max(0, n + band - BAND_SPAN), min(IMAGE_HEIGHT - 1, n + band)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def filter_pixel(cfg, n, sx, sy, fetch):
    if is_border(sx, sy):
        return cfg.border
    lo, hi = band_limits(n, cfg.band)
    x0, wx = sx >> 5, sx & 31
    y0, wy = sy >> 5, sy & 31
    xa = clamp(x0, 0, IMAGE_WIDTH - 1)
    xb = clamp(x0 + 1, 0, IMAGE_WIDTH - 1)
    ya = clamp(y0, lo, hi)
    yb = clamp(y0 + 1, lo, hi)
    total = ((32 - wx) * (32 - wy) * fetch(xa, ya) + wx * (32 - wy) * fetch(xb, ya)
             + (32 - wx) * wy * fetch(xa, yb) + wx * wy * fetch(xb, yb))
    return (total + 512) >> 10


def output_row(cfg, n, frame):
    """Output beats of row n as 32-bit words {right 2k+1, left 2k+1, right 2k, left 2k}."""
    pixels = []
    for camera in (0, 1):
        fetch = lambda column, row, camera=camera: pixel_value(frame, row, column, camera)
        pixels.append([filter_pixel(cfg, n, sx, sy, fetch) for sx, sy in source_points(cfg, n, camera)])
    beats = []
    for k in range(cfg.width // 2):
        left = pixels[0]
        right = pixels[1]
        beats.append(left[2 * k] | right[2 * k] << 8 | left[2 * k + 1] << 16 | right[2 * k + 1] << 24)
    return beats


# OPERATING ENVELOPE
def row_in_envelope(cfg, n):
    for camera in (0, 1):
        points = source_points(cfg, n, camera)
        for (sx0, sy0), (sx1, sy1) in zip(points, points[1:]):
            if is_border(sx0, sy0) or is_border(sx1, sy1):
                continue
            if not 0 <= sx1 - sx0 <= STEP_X_MAX or abs(sy1 - sy0) > STEP_Y_MAX:
                return False
    return True


def lane_row_changes(cfg, n, camera):
    """Pixel pairs (2k, 2k+1) whose tap row changes between the two lanes."""
    points = source_points(cfg, n, camera)
    count = 0
    for k in range(len(points) // 2):
        a, b = points[2 * k], points[2 * k + 1]
        if not is_border(*a) and not is_border(*b) and (a[1] >> 5) != (b[1] >> 5):
            count += 1
    return count


# LINE TIMING
def row_starts(band, height, tlast_edges):
    """S(n) for every output row that input rows tlast_edges (T(0), T(1), ...) give."""
    starts = {}
    for n in range(height):
        r = n + band
        if r <= IMAGE_HEIGHT - 1:
            if r < len(tlast_edges):
                starts[n] = tlast_edges[r]
        elif len(tlast_edges) >= IMAGE_HEIGHT:
            period = tlast_edges[799] - tlast_edges[798]
            starts[n] = tlast_edges[799] + (r - 799) * period
    return starts


def frame_end_after_last_row(width, height, band, period):
    """Cycles from T(799) to the end of the frame (minimum vertical blanking)."""
    return max(0, height - 1 + band - 799) * period + LATENCY + width // 2 - 1


# CYCLE MODEL
class Row:
    def __init__(self, n, start, frame, cfg):
        self.n = n
        self.start = start
        self.frame = frame
        self.cfg = cfg
        self.first = start + LATENCY
        self.last = start + LATENCY + cfg.width // 2 - 1
        self.must_flag = False


class Model:
    """Edge-by-edge model. Call edge() once per rising edge of clk, in order."""

    def __init__(self):
        self.cfg = None
        self.rows = []
        self.done_rows = []
        self.events = set()
        self.reset_state()

    def reset_state(self):
        self.cfg = None
        self.rows = []
        self.events = set()
        self.packet = []
        self.packet_ignored = False
        self.frame_active = False
        self.frame_end = None
        self.pixels_blocked = False
        self.in_reset = True
        self.accept_from = None

    def active(self, edge):
        return self.frame_active and (self.frame_end is None or edge <= self.frame_end)

    def edge(self, edge, rst_n, valid=0, data=0, last=0, user=0, frame=0):
        if not rst_n:
            self.reset_state()
            return
        if self.in_reset:
            self.in_reset = False
            self.accept_from = edge + 2
        if edge < self.accept_from or not valid:
            return
        # A beat with tuser[1] clear ends a refused packet too, without an event of its own
        if not user & 2:
            self.packet_ignored = False
        if self.packet and not user & 2:
            self.packet = []
            self.cfg = None
            self.events.add(edge + 3)
        if user & 2:
            self.config_beat(edge, data, last)
        elif user & 1:
            self.frame_start(edge, frame)
        else:
            self.pixel_beat(edge, last)

    def config_beat(self, edge, data, last):
        if self.packet_ignored or self.active(edge):
            if not self.packet_ignored:
                self.events.add(edge + 3)
            self.packet_ignored = not last
            return
        if not self.packet:
            self.cfg = None
        self.packet.append(data & 0xFFFF)
        if not last:
            return
        words = self.packet
        self.packet = []
        if len(words) == PACKET_BEATS and packet_fields_valid(words[0], words[1], words[2]):
            self.cfg = Config(words[0], words[1], words[2], words[3], words[4:])
        else:
            self.cfg = None
            self.events.add(edge + 3)

    def frame_start(self, edge, frame):
        if self.active(edge):
            self.events.add(edge + 3)
            self.abort(edge)
        elif self.cfg is None:
            self.events.add(edge + 3)
            return
        self.frame_active = True
        self.frame_end = None
        self.pixels_blocked = False
        self.frame = frame
        self.row = 0
        self.count = 1
        self.tlast_edges = {}

    def pixel_beat(self, edge, last):
        if not self.active(edge) or self.pixels_blocked or self.row > IMAGE_HEIGHT - 1:
            return
        self.count += 1
        if self.count == ROW_BEATS + 1 or (last and self.count < ROW_BEATS):
            self.events.add(edge + 3)
            in_progress = self.abort(edge)
            self.frame_end = in_progress.last if in_progress else edge
            self.pixels_blocked = True
        elif last and self.count == ROW_BEATS:
            self.row_done(edge)

    def row_done(self, edge):
        r = self.row
        cfg = self.cfg
        self.tlast_edges[r] = edge
        self.row += 1
        self.count = 0
        n = r - cfg.band
        if 0 <= n < cfg.height:
            self.schedule(n, edge)
        if r == IMAGE_HEIGHT - 1:
            period = edge - self.tlast_edges[r - 1]
            for n in range(max(0, IMAGE_HEIGHT - cfg.band), cfg.height):
                self.schedule(n, edge + (n + cfg.band - 799) * period)

    def schedule(self, n, start):
        row = Row(n, start, self.frame, self.cfg)
        self.rows.append(row)
        if n == self.cfg.height - 1:
            self.frame_end = row.last

    def abort(self, edge):
        in_progress = None
        kept = []
        for row in self.rows:
            if row.start >= edge:
                continue
            if row.last >= edge + 3:
                row.must_flag = True
                in_progress = row
            kept.append(row)
        self.rows = kept
        return in_progress

    def expected(self, edge):
        """Row and beat expected at this edge, and whether an event pulse is due."""
        while self.rows and self.rows[0].last < edge:
            self.done_rows.append(self.rows.pop(0))
        beat = None
        if self.rows and self.rows[0].first <= edge:
            beat = (self.rows[0], edge - self.rows[0].first)
        return beat, edge in self.events


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mesh", help="mesh hex file from tests/cases")
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--height", type=int, default=800)
    parser.add_argument("--band", type=int, default=11)
    parser.add_argument("--border", type=int, default=0)
    parser.add_argument("--frame", type=int, default=0, help="frame key of the test image")
    parser.add_argument("--rows", type=str, default="", help="rows to print, for example 0,5,799")
    parser.add_argument("--envelope", action="store_true", help="list rows outside the envelope")
    parser.add_argument("--crc", action="store_true", help="print a CRC-32 of every output row")
    args = parser.parse_args()

    cfg = Config(args.width, args.height, args.band, args.border, read_mesh(args.mesh))
    if args.envelope:
        outside = [n for n in range(cfg.height) if not row_in_envelope(cfg, n)]
        print(f"rows outside the envelope: {len(outside)}")
        if outside:
            print(" ".join(str(n) for n in outside[:64]))
    if args.rows:
        for n in (int(v) for v in args.rows.split(",")):
            beats = output_row(cfg, n, args.frame)
            print(f"row {n}: " + " ".join(f"{b:08x}" for b in beats[:8]))
    if args.crc:
        for n in range(cfg.height):
            data = b"".join(b.to_bytes(4, "little") for b in output_row(cfg, n, args.frame))
            print(f"ROW {n} {zlib.crc32(data):08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
