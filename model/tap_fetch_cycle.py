#!/usr/bin/env python3
"""Cycle model of rect_tap_fetch for one camera, register for register as the RTL."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rect_model as rm

# SIZES
SLOTS = 6
QUEUE_DEPTH = 2
BUSY_CYCLES = 4
WRITE_BUFFER = 2
PRELOAD_BEATS = 4
ROW_WORDS = 160
RING_WORDS = 2048

# Clock edges after the last line beat at stage 4 for which clk_line must still tick,
# so that a full queue and one forced write still settle.
LINE_TAIL = 10


def ring_address(row, word):
    return ((row >> 1) * ROW_WORDS + word) % RING_WORDS


# LOOKAHEAD POINTS
def look_points(cfg, n, camera):
    """Stage-4 values (xa, xb, ya, yb, wx, wy, border) of every pixel of output row n."""
    lo, hi = rm.band_limits(n, cfg.band)
    points = []
    for sx, sy in rm.source_points(cfg, n, camera):
        x0, y0 = sx >> 5, sy >> 5
        points.append((rm.clamp(x0, 0, 1279), rm.clamp(x0 + 1, 0, 1279),
                       rm.clamp(y0, lo, hi), rm.clamp(y0 + 1, lo, hi),
                       sx & 31, sy & 31, rm.is_border(sx, sy)))
    return points


def row_in_envelope(cfg, n, camera):
    points = rm.source_points(cfg, n, camera)
    for (sx0, sy0), (sx1, sy1) in zip(points, points[1:]):
        if rm.is_border(sx0, sy0) or rm.is_border(sx1, sy1):
            continue
        if not 0 <= sx1 - sx0 <= rm.STEP_X_MAX or abs(sy1 - sy0) > rm.STEP_Y_MAX:
            return False
    return True


# CYCLE MODEL
class Beat:
    """One lane of a beat in stages 6 to 10."""

    __slots__ = ("preload", "point", "slot", "fail", "frame", "n")

    def __init__(self, preload, point, frame, n):
        self.preload = preload
        self.point = point
        self.slot = [[0, 0], [0, 0]]   # [macro][word a, word b]
        self.fail = [[0, 0], [0, 0]]
        self.frame = frame
        self.n = n


class TapFetch:
    """State of one rect_tap_fetch. step() is one rising edge of clk."""

    def __init__(self, slots=SLOTS, queue_depth=QUEUE_DEPTH):
        self.slots = slots
        self.queue_depth = queue_depth

        # request state (clk_line)
        self.tag_valid = [[0] * slots for _ in range(2)]
        self.tag_row = [[0] * slots for _ in range(2)]
        self.tag_word = [[0] * slots for _ in range(2)]
        self.pending = [[0] * slots for _ in range(2)]
        self.busy = [[0] * slots for _ in range(2)]
        self.data = [[None] * slots for _ in range(2)]
        self.queue = [[], []]
        self.preload_run = 0
        self.look5 = (None, None)
        self.invalidate5 = False
        self.pipe = [None] * 5
        self.stage11 = None
        self.stage11_fresh = False
        self.tap_miss = 0

        # macro side (clk)
        self.port = [None, None]
        self.read1 = [None, None]
        self.read2 = [None, None]
        self.macro_out = [None, None]
        self.macro_read = [0, 0]
        self.pin = [None, None]
        self.memory = [[None] * RING_WORDS for _ in range(2)]
        self.write_buffer = []
        self.commit_row = 0
        self.commit_count = 0

        # statistics
        self.queue_peak = [0, 0]
        self.silent = 0

    def waits(self, row, word):
        return row > self.commit_row or (row == self.commit_row and word >= self.commit_count)

    def candidates(self, look, macro):
        """Words of one macro that the two lanes need, as (row, word, key, first key)."""
        found = []
        for lane in (0, 1):
            beat = look[lane]
            if beat is None or beat[1][6]:
                continue
            xa, xb, ya, yb = beat[1][:4]
            if (ya & 1) == macro:
                row = ya
            elif (yb & 1) == macro:
                row = yb
            else:
                continue
            for which, word in ((0, xa >> 3), (1, xb >> 3)):
                first = next((f[3] for f in found if f[0] == row and f[1] == word), (lane, which))
                found.append((row, word, (lane, which), first))
        return found

    def step(self, look, write, flush, line_tick):
        """look: (preload, point, frame, n) per lane held in stage 4 during the cycle, or None.
        write: (row, column, frame) of the write bus during the cycle, or None.
        The compare and allocation work on the stage 5 copy of the previous cycle's look."""
        slots = self.slots
        invalidate_next = look[0] is not None and look[0][0] and not self.preload_run
        invalidate = self.invalidate5

        push = None
        if write is not None and (write[1] & 7) == 7:
            row, column, frame = write
            word = column >> 3
            push = (row & 1, ring_address(row, word), row, word, (frame, row, word))
        buffer_head = self.write_buffer[0] if self.write_buffer else None
        force = len(self.write_buffer) == WRITE_BUFFER and push is not None

        # LOOKAHEAD COMPARE AND ALLOCATION
        port_next = [None, None]
        queue_next = [list(q) for q in self.queue]
        allocation = [[], []]
        used = [[0] * slots for _ in range(2)]
        resolved = [{}, {}]
        keys = [{}, {}]
        write_taken = False
        for macro in (0, 1):
            found = self.candidates(self.look5, macro) if not flush else []
            hits = [0] * slots
            misses = []
            for row, word, key, first in found:
                keys[macro][key] = first
                if first != key:
                    continue
                slot = None
                if not invalidate:
                    for s in range(slots):
                        if self.tag_valid[macro][s] and self.tag_row[macro][s] == row and self.tag_word[macro][s] == word:
                            slot = s
                            break
                if slot is None:
                    misses.append((row, word, first))
                else:
                    hits[slot] = 1
                    resolved[macro][first] = (slot, 0)
            free = [not self.pending[macro][s] and self.busy[macro][s] == 0 and not hits[s] for s in range(slots)]

            queue = self.queue[macro]
            wants_force = force and buffer_head[0] == macro
            pop = False
            direct = False
            if queue:
                head = queue[0]
                pop = not self.waits(head[2], head[3]) and not wants_force and not flush
                limit = self.queue_depth - len(queue) + pop
            else:
                has_victim = any(free)
                direct = bool(misses) and has_victim and not self.waits(misses[0][0], misses[0][1]) \
                    and not wants_force and not flush
                limit = self.queue_depth + direct
            accepted = []
            for row, word, first in misses:
                victim = next((s for s in range(slots) if free[s]), None)
                if len(accepted) < limit and victim is not None:
                    free[victim] = False
                    entry = (victim, ring_address(row, word), row, word)
                    accepted.append(entry)
                    resolved[macro][first] = (victim, 0)
                else:
                    resolved[macro][first] = (0, 1)
            if pop:
                port_next[macro] = ("r",) + queue[0]
            elif direct:
                port_next[macro] = ("r",) + accepted[0]
            if wants_force:
                port_next[macro] = ("w", buffer_head)
                write_taken = True
            elif port_next[macro] is None and buffer_head is not None and buffer_head[0] == macro:
                port_next[macro] = ("w", buffer_head)
                write_taken = True

            if pop:
                queue_next[macro].pop(0)
            queue_next[macro].extend(accepted[1:] if direct else accepted)
            allocation[macro] = accepted
            for s in range(slots):
                used[macro][s] = hits[s]
            for entry in accepted:
                used[macro][entry[0]] = 1

        # STAGE 11 SELECTION
        stage11 = self.stage11
        tap_miss = 0
        last = self.pipe[4]
        if last is not None:
            stage11 = []
            all_ok = True
            for beat in last:
                xa, xb, ya, yb, wx, wy, border = beat.point
                taps = None
                ok = True
                if not border:
                    taps = []
                    for row in (ya, yb):
                        macro = row & 1
                        for which, column in ((0, xa), (1, xb)):
                            slot = beat.slot[macro][which]
                            arriving = self.read2[macro] == slot
                            tap_ok = not beat.fail[macro][which] and (not self.pending[macro][slot] or arriving)
                            content = self.pin[macro] if arriving else self.data[macro][slot]
                            if tap_ok and content != (beat.frame, row, column >> 3):
                                self.silent += 1
                            ok = ok and tap_ok
                            taps.append(rm.pixel_value(beat.frame, row, column, 0) if tap_ok else None)
                    taps = [taps[0], taps[1], taps[2], taps[3]]
                stage11.append((beat.preload, beat.point, taps, ok))
                all_ok = all_ok and ok
            tap_miss = int(not last[0].preload and not all_ok)

        # MACRO SIDE (clk)
        memory_write = [None, None]
        macro_out = list(self.macro_out)
        for macro in (0, 1):
            port = self.port[macro]
            if port is not None and port[0] == "r":
                macro_out[macro] = self.memory[macro][port[2]]
            elif port is not None:
                memory_write[macro] = port[1]
        pin = [self.macro_out[m] if self.macro_read[m] else self.pin[m] for m in (0, 1)]
        macro_read = [int(self.port[m] is not None and self.port[m][0] == "r") for m in (0, 1)]
        read1 = [None if flush or self.port[m] is None or self.port[m][0] != "r" else self.port[m][1]
                 for m in (0, 1)]
        read2 = [None if flush else self.read1[m] for m in (0, 1)]

        write_buffer = list(self.write_buffer)
        commit_row, commit_count = self.commit_row, self.commit_count
        if write_taken:
            entry = write_buffer.pop(0)
            commit_row, commit_count = entry[2], entry[3] + 1
        if push is not None:
            write_buffer.append(push)
        assert len(write_buffer) <= WRITE_BUFFER

        # REQUEST STATE UPDATE (clk_line)
        if line_tick:
            for macro in (0, 1):
                for s in range(slots):
                    if flush:
                        self.busy[macro][s] = 0
                    elif used[macro][s]:
                        self.busy[macro][s] = BUSY_CYCLES
                    elif self.busy[macro][s]:
                        self.busy[macro][s] -= 1
                slot = self.read2[macro]
                if slot is not None:
                    self.data[macro][slot] = self.pin[macro]
                    self.pending[macro][slot] = 0
                if invalidate or flush:
                    self.tag_valid[macro] = [0] * slots
                if flush:
                    self.pending[macro] = [0] * slots
                for victim, address, row, word in allocation[macro]:
                    self.tag_valid[macro][victim] = 1
                    self.tag_row[macro][victim] = row
                    self.tag_word[macro][victim] = word
                    self.pending[macro][victim] = 1
                self.queue[macro] = [] if flush else queue_next[macro]
                self.queue_peak[macro] = max(self.queue_peak[macro], len(self.queue[macro]))
            if look[0] is not None:
                self.preload_run = look[0][0]
            if flush:
                self.preload_run = 0

            stage6 = None
            if self.look5[0] is not None and not flush:
                stage6 = []
                for lane in (0, 1):
                    preload, point, frame, n = self.look5[lane]
                    beat = Beat(preload, point, frame, n)
                    for macro in (0, 1):
                        for which in (0, 1):
                            first = keys[macro].get((lane, which))
                            if first is not None:
                                beat.slot[macro][which], beat.fail[macro][which] = resolved[macro][first]
                    stage6.append(beat)
            self.pipe = [stage6] + self.pipe[:4]
            if flush:
                self.pipe = [None] * 5
            self.look5 = (None, None) if flush else look
            self.invalidate5 = invalidate_next and not flush
            self.stage11 = stage11
            self.stage11_fresh = last is not None and not flush
            self.tap_miss = 0 if flush else tap_miss

        # MACRO SIDE UPDATE
        for macro in (0, 1):
            if memory_write[macro] is not None:
                _, address, _, _, identity = memory_write[macro]
                self.memory[macro][address] = identity
        self.macro_out = macro_out
        self.macro_read = macro_read
        self.pin = pin
        self.read1 = read1
        self.read2 = read2
        self.port = port_next
        self.write_buffer = write_buffer
        self.commit_row, self.commit_count = commit_row, commit_count
        return tap_miss if line_tick and not flush else 0

    def quiescent(self):
        return (not self.queue[0] and not self.queue[1] and self.port == [None, None]
                and self.read1 == [None, None] and self.read2 == [None, None]
                and not self.write_buffer and self.look5[0] is None and all(p is None for p in self.pipe))


# ROW SCHEDULE
class Timing:
    """Edges of the write bus and of the beats for input rows sent back to back with period P."""

    def __init__(self, band, width, period=1280, origin=100, line_tail=LINE_TAIL):
        self.band = band
        self.width = width
        self.period = period
        self.origin = origin
        self.line_tail = line_tail

    def pixel_edge(self, row, column):
        return self.origin + row * self.period + column

    def tlast(self, row):
        return self.pixel_edge(row, 1279)

    def start(self, n):
        r = n + self.band
        if r <= 799:
            return self.tlast(r)
        return self.tlast(799) + (r - 799) * self.period

    def preload_look(self, n):
        r = n + self.band
        if r <= 799:
            return self.pixel_edge(r, 1024) + 6
        return self.start(n) - self.period + 1024 + 6

    def line_look(self, n):
        return self.start(n) + 4

    def line_enable(self, n):
        """Edges at which clk_line ticks for output row n (first, last)."""
        return self.preload_look(n) - 3, self.line_look(n) + self.width // 2 - 1 + self.line_tail


def row_beats(cfg, n, camera, timing, frame, preload_beats=PRELOAD_BEATS):
    """(cycle, look) pairs: the stage-4 contents of both lanes for every beat of row n."""
    points = look_points(cfg, n, camera)
    beats = []
    for k in range(min(preload_beats, cfg.width // 2)):
        beats.append((timing.preload_look(n) + k,
                      ((1, points[2 * k], frame, n), (1, points[2 * k + 1], frame, n))))
    for k in range(cfg.width // 2):
        beats.append((timing.line_look(n) + k,
                      ((0, points[2 * k], frame, n), (0, points[2 * k + 1], frame, n))))
    return beats


# ONE OUTPUT ROW ON ITS OWN
def simulate_row(cfg, n, camera=0, slots=SLOTS, queue_depth=QUEUE_DEPTH, preload_beats=PRELOAD_BEATS,
                 period=1280):
    """Runs output row n from a band filled up to its preload. Returns (misses, queue peak, silent)."""
    timing = Timing(cfg.band, cfg.width, period)
    model = TapFetch(slots, queue_depth)
    frame = 0
    r = n + cfg.band
    written = min(r, 800)
    for row in range(max(0, written - 26), written):
        for word in range(ROW_WORDS):
            model.memory[row & 1][ring_address(row, word)] = (frame, row, word)
    model.commit_row, model.commit_count = (written - 1, ROW_WORDS) if written else (0, 0)

    beats = dict(row_beats(cfg, n, camera, timing, frame, preload_beats))
    first_tick, last_tick = timing.line_enable(n)
    start = first_tick - 4
    if r <= 799:
        # words of row r pushed at least 3 edges before the start are in the macro
        word = (start - 3 - 2 - timing.pixel_edge(r, 7)) // 8
        word = min(word, ROW_WORDS - 1)
        if word >= 0:
            start = timing.pixel_edge(r, 8 * word + 7) + 2 + 3
            for w in range(word + 1):
                model.memory[r & 1][ring_address(r, w)] = (frame, r, w)
            model.commit_row, model.commit_count = r, word + 1

    misses = 0
    look = (None, None)
    idle = 0
    cycle = start
    end = last_tick + 2
    while cycle < end:
        tick = first_tick <= cycle + 1 <= last_tick
        write = None
        for row in (r, r + 1):
            if row <= 799:
                column = cycle - 1 - timing.pixel_edge(row, 0)
                if 0 <= column < 1280:
                    write = (row, column, frame)
        if first_tick <= cycle <= last_tick:
            look = beats.get(cycle, (None, None))
        misses += model.step(look, write, False, tick)
        cycle += 1

        # skip the gap between preload and line beats once nothing is in flight
        gap = timing.preload_look(n) + preload_beats < cycle < timing.line_look(n) - 40
        if gap and look[0] is None and model.quiescent():
            idle += 1
            if idle > 8:
                cycle = skip_gap(model, timing, r, cycle, timing.line_look(n) - 24, frame)
                idle = 0
        else:
            idle = 0
    return misses, max(model.queue_peak), model.silent


def skip_gap(model, timing, r, cycle, target, frame):
    """Jumps to a cycle just after a write, with every earlier word of row r committed."""
    if r > 799:
        return max(cycle, target)
    best = cycle
    for w in range(ROW_WORDS):
        done = timing.pixel_edge(r, 8 * w + 7) + 2 + 3
        if done > target:
            break
        if done > cycle:
            model.memory[r & 1][ring_address(r, w)] = (frame, r, w)
            model.commit_row, model.commit_count = r, w + 1
            best = done
    if best > cycle:
        for macro in (0, 1):
            model.busy[macro] = [0] * model.slots
    return best


# TESTBENCH VECTORS
def write_vectors(path, cfg, camera, rows, frame=0, flush_at=None, slots=SLOTS, queue_depth=QUEUE_DEPTH,
                  preload_beats=PRELOAD_BEATS, period=1280, line_tail=LINE_TAIL):
    """One line per cycle: the inputs held during the cycle and the stage-11 outputs expected in it.

    Fields: enable wr_valid wr_row wr_col wr_pixel flush, per lane (valid preload xa xb ya yb wx wy
    border), then fresh tap_miss, and per lane (check_taps p00 p10 p01 p11 wx wy border).
    """
    timing = Timing(cfg.band, cfg.width, period, line_tail=line_tail)
    model = TapFetch(slots, queue_depth)
    beats = {}
    windows = []
    for n in rows:
        beats.update(row_beats(cfg, n, camera, timing, frame, preload_beats))
        windows.append(timing.line_enable(n))
    last_input = min(799, rows[-1] + cfg.band + 1)
    end = windows[-1][1] + 4
    misses = 0
    line_beats = 0
    look = (None, None)
    with open(path, "w") as handle:
        for cycle in range(end):
            enable = any(first <= cycle + 1 <= last for first, last in windows)
            if any(first <= cycle <= last for first, last in windows):
                look = beats.get(cycle, (None, None))
            write = None
            pixel = 0
            row = (cycle - 1 - timing.origin) // period
            column = cycle - 1 - timing.pixel_edge(row, 0)
            if 0 <= row <= last_input and 0 <= column < 1280:
                write = (row, column, frame)
                pixel = rm.pixel_value(frame, row, column, 0)
            flush = flush_at is not None and cycle == flush_at
            fields = [int(enable), int(write is not None), write[0] if write else 0, write[1] if write else 0,
                      pixel, int(flush)]
            for lane in (0, 1):
                beat = look[lane]
                if beat is None:
                    fields += [0] * 9
                else:
                    xa, xb, ya, yb, wx, wy, border = beat[1]
                    fields += [1, beat[0], xa, xb, ya, yb, wx, wy, int(border)]

            # outputs held during this cycle, loaded at the edge that opened it
            fresh = model.stage11_fresh
            fields += [int(fresh), model.tap_miss]
            for lane in (0, 1):
                if fresh:
                    preload, point, taps, ok = model.stage11[lane]
                    check = taps is not None and not model.tap_miss and not preload
                    fields.append(int(check))
                    fields += taps if check else [0, 0, 0, 0]
                    fields += [point[4], point[5], int(point[6])]
                else:
                    fields += [0] * 8
            handle.write(" ".join(str(v) for v in fields) + "\n")
            if fresh and not model.stage11[0][0]:
                line_beats += 1
                misses += model.tap_miss
            model.step(look, write, flush, enable)
    return end, line_beats, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mesh", help="mesh hex file")
    parser.add_argument("--camera", type=int, default=0)
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--band", type=int, default=11)
    parser.add_argument("--rows", type=str, default="0,1,2")
    parser.add_argument("--slots", type=int, default=SLOTS)
    parser.add_argument("--queue", type=int, default=QUEUE_DEPTH)
    parser.add_argument("--preload", type=int, default=PRELOAD_BEATS)
    parser.add_argument("--flush", type=int, default=None, help="cycle with tap_flush high")
    parser.add_argument("--vectors", type=str, default="", help="write testbench vectors to this file")
    args = parser.parse_args()

    cfg = rm.Config(args.width, 800, args.band, 0, rm.read_mesh(args.mesh))
    rows = [int(v) for v in args.rows.split(",")]
    if args.vectors:
        cycles, beats, misses = write_vectors(args.vectors, cfg, args.camera, rows, flush_at=args.flush,
                                              slots=args.slots, queue_depth=args.queue,
                                              preload_beats=args.preload)
        print(f"{cycles} cycles, {beats} line beats, {misses} with tap_miss")
        return 0
    for n in rows:
        misses, peak, silent = simulate_row(cfg, n, args.camera, args.slots, args.queue, args.preload)
        inside = row_in_envelope(cfg, n, args.camera)
        print(f"row {n}: beats with tap_miss {misses}, queue peak {peak}, wrong taps not flagged {silent}, "
              f"inside the envelope {inside}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
