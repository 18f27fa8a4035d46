#!/usr/bin/env python3
# Test case generator

import argparse
import copy
import difflib
import math
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import merbabu_model as model  # noqa: E402
from merbabu_model import Hit  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

WAIT_IDLE = 0xFFFF
FLAG_LATENCY = 1 << 16
FLAG_QUEUED = 1 << 17
FLAG_WORKLOAD = 1 << 18
MASK_SHIFT = 32

# A hit offered 7 + g idle cycles after the previous transfer finds the FIFO
# empty and is issued g cycles after the previous hit's last update.
ISSUE_SPACING = 7

FAR_Z = 60000


class Case:
    def __init__(self, name, purpose, lanes):
        self.name = name
        self.purpose = purpose
        self.lanes = lanes
        self.rows = 2 * lanes
        self.windows = [(0, 11)] * model.LAYERS
        self.weights = [(64, 0)] * model.LAYERS
        self.threshold = 0x100
        self.table = [0] * model.TABLE_SIZE
        self.table_order = list(range(model.TABLE_SIZE))
        self.intercept = None
        self.lane_mask = 0
        self.stream = []
        self.events = []
        self.masks = []
        self.check = None

    def add_event(self, hits, tag, gaps=None, flags=0, keep_tags=False, mask=None):
        gaps = gaps or [0] * len(hits)
        assert len(gaps) == len(hits)
        for position, (gap, hit) in enumerate(zip(gaps, hits)):
            hit.last = position == len(hits) - 1
            if not keep_tags or hit.last:
                hit.tag = tag
            self.stream.append((gap, hit))
        self.events.append(flags)
        self.masks.append(self.lane_mask if mask is None else mask)

    def mask_every_event(self, mask):
        self.lane_mask = mask
        self.masks = [mask] * len(self.events)

    def register_writes(self):
        writes = []
        for layer, (offset, shift) in enumerate(self.windows):
            writes.append((model.WINDOW + 4 * layer, shift << 16 | offset))
        for layer, (scale, dist_shift) in enumerate(self.weights):
            writes.append((model.WEIGHT_CFG + 4 * layer, dist_shift << 8 | scale))
        writes.append((model.THRESHOLD, self.threshold))
        if self.masks and self.masks[0]:
            writes.append((model.LANE_MASK, self.masks[0]))
        assert sorted(self.table_order) == list(range(model.TABLE_SIZE))
        for k in self.table_order:
            writes.append((model.TABLE + 4 * k, self.table[k]))
        return writes


# Intercept placement

def level_offset(k, dist_shift):
    """Smallest (du, dz) whose squared distance gives table index k."""
    if k >= model.TABLE_SIZE - 1:
        return model.MAGNITUDE_MAX, 0
    low = k << dist_shift
    high = (k + 1) << dist_shift
    for du in range(0, math.isqrt(high) + 1):
        dz = math.isqrt(max(low - du * du, 0))
        while du * du + dz * dz < low:
            dz += 1
        if du * du + dz * dz < high and du <= model.MAGNITUDE_MAX and dz <= model.MAGNITUDE_MAX:
            return du, dz
    raise ValueError(f"no distance gives index {k} at shift {dist_shift}")


class Geometry:
    """Four layers of a barrel: u follows the column, z follows the row."""

    LAYERS = [
        # offset, shift, z pitch, dist_shift, scale
        (300, 5, 40, 7, 64),
        (700, 5, 56, 7, 64),
        (1200, 6, 72, 9, 72),
        (2000, 6, 88, 9, 80),
    ]
    Z_CENTRE = 20000

    def __init__(self, rows):
        self.rows = rows

    def configure(self, case):
        case.windows = [(offset, shift) for offset, shift, _, _, _ in self.LAYERS]
        case.weights = [(scale, dist_shift) for _, _, _, dist_shift, scale in self.LAYERS]
        case.table = [round(255 * math.exp(-k / 5)) if k < 26 else 0 for k in range(model.TABLE_SIZE)]
        case.intercept = self.intercept

    def u(self, layer, column):
        offset, shift, _, _, _ = self.LAYERS[layer]
        return offset + round((column - 1.5) * (1 << shift))

    def z(self, layer, row):
        pitch = self.LAYERS[layer][2]
        return self.Z_CENTRE + round((row - self.rows / 2) * pitch)

    def intercept(self, lane, layer, row_bit, column):
        row = 2 * lane + row_bit
        return model.intercept_word(self.u(layer, column + 0.5), self.z(layer, row + 0.5))

    def hit(self, layer, column, row):
        return Hit(u=max(0, min(self.u(layer, column), 0xFFFF)), z=self.z(layer, row), layer=layer, tag=0)

    def track(self, rng, column, row, spread=0.25):
        return [self.hit(layer, column + rng.uniform(-spread, spread), row + rng.uniform(-spread, spread))
                for layer in range(model.LAYERS)]

    def null_hit(self, layer, base):
        """A hit that opens the window at base and votes nowhere."""
        offset, shift, _, _, _ = self.LAYERS[layer]
        return Hit(u=offset + (base << shift) + (1 << shift) // 2, z=FAR_Z, layer=layer, tag=0)


def place_tracks(rng, count, columns, rows, pairs=0, spacing=2, fixed=()):
    """Track positions at least spacing cells apart, with some pairs at exactly that spacing."""
    low, high = columns
    positions = list(fixed)

    def free(c, r):
        return all(max(abs(c - pc), abs(r - pr)) >= spacing for pc, pr in positions)

    while len(positions) < count:
        c = rng.uniform(low, high)
        r = rng.uniform(0.5, rows - 0.5)
        if not free(c, r):
            continue
        positions.append((c, r))
        if pairs and len(positions) < count:
            mate = (c + spacing + 0.1, r) if rng.random() < 0.5 else (c, r + spacing + 0.1)
            if mate[0] < high and mate[1] < rows - 0.5 and free(*mate):
                positions.append(mate)
                pairs -= 1
    return positions


# Cases

def case_workload(lanes):
    purpose = ("Eight back-to-back events of 40 tracks (160 hits) over the whole grid, twice round the four slots, "
               "each opening with a hit whose cells later hits add to")
    case = Case("workload", purpose, lanes)
    geometry = Geometry(case.rows)
    geometry.configure(case)
    # At this threshold the 40 tracks of each event give 39 or 40 candidates,
    # because a few close pairs merge into one peak.
    case.threshold = 400
    rng = random.Random(1001)

    # Open each event with one hit of a track at column 29. Its updates are
    # issued before the scan of the event ahead has ended, and the track's
    # other three hits, which come later, add to the same cells.
    for number in range(8):
        opening = (29.0, rng.uniform(0.5, case.rows - 0.5))
        tracks = [geometry.track(rng, column, row)
                  for column, row in place_tracks(rng, 40, (0.5, 31.5), case.rows, pairs=6, fixed=[opening])]
        first = tracks[0].pop(0)
        hits = [hit for track in tracks for hit in track]
        rng.shuffle(hits)
        case.add_event([first] + hits, tag=0x100 + number, flags=FLAG_WORKLOAD)
    return case


def case_latency(lanes):
    case = Case("latency", "Single-track events in several window geometries, then a queued pair", lanes)
    geometry = Geometry(case.rows)
    geometry.configure(case)
    case.threshold = 150
    rng = random.Random(1002)

    def track(column, row):
        return geometry.track(rng, column, row, spread=0.1)

    # Each layer opens windows at bases 0, 13 (12 on layer 3), 28 and 4 only,
    # which keeps the intercept writes near 1,700.
    events = [
        # all four windows at column 0, from u below each layer's offset
        track(0.6, 5.5),
        # all four clamped to base 28
        track(31.3, 26.5),
        # bases 13 and 12, overlapping
        [geometry.hit(layer, column, 16.2) for layer, column in enumerate((15.0, 15.1, 14.9, 14.3))],
        # four disjoint windows, 16 touched columns
        [geometry.hit(0, 1.2, 20.4), geometry.null_hit(1, 13), geometry.null_hit(2, 28), geometry.null_hit(3, 4)],
        [geometry.null_hit(0, 28), geometry.null_hit(1, 13), geometry.null_hit(2, 0), geometry.hit(3, 5.9, 11.6)],
        # extreme u on two layers: 0 gives base 0, 65535 clamps to 28
        [Hit(u=0, z=FAR_Z, layer=0, tag=0), geometry.hit(1, 14.9, 9.5), geometry.hit(2, 15.0, 9.6),
         Hit(u=0xFFFF, z=FAR_Z, layer=3, tag=0)],
    ]
    for number, hits in enumerate(events):
        case.add_event(hits, tag=0x200 + number, gaps=[WAIT_IDLE, 0, 0, 0], flags=FLAG_LATENCY)

    # a pair back to back, the second queued behind the first
    case.add_event(track(1.0, 24.5), tag=0x210, gaps=[WAIT_IDLE, 0, 0, 0], flags=FLAG_LATENCY)
    case.add_event(track(30.0, 12.5), tag=0x211, flags=FLAG_QUEUED)

    def check(engine):
        for event in engine.events:
            assert len(event.candidates) == 1, f"latency event 0x{event.tag:03x} has {len(event.candidates)} candidates"
    case.check = check
    return case


def case_overlap(lanes):
    case = Case("overlap", "Overlapping windows recurring at short distances, back-to-back events", lanes)
    case.windows = [(1000, 4)] + [(0, 11)] * 3
    case.weights = [(64, 9)] + [(64, 0)] * 3
    case.threshold = 1
    case.table = [255 - 8 * k for k in range(model.TABLE_SIZE)]
    rng = random.Random(1003)
    intercepts = {}

    def intercept(lane, layer, row_bit, column):
        key = (lane, layer, row_bit, column)
        if key not in intercepts:
            intercepts[key] = model.intercept_word(rng.randint(1100, 1300), rng.randint(5000, 5200))
        return intercepts[key]
    case.intercept = intercept

    def hit(base):
        assert 8 <= base <= 16
        return Hit(u=1000 + (base << 4) + rng.randint(0, 15), z=rng.randint(5000, 5200), layer=0, tag=0)

    def walk(count):
        bases = [rng.randint(8, 16)]
        while len(bases) < count:
            step = rng.choice((-3, -2, -1, 0, 1, 2, 3))
            if 8 <= bases[-1] + step <= 16:
                bases.append(bases[-1] + step)
        return [hit(base) for base in bases]

    # back to back: recurrences at even distances only
    case.add_event(walk(16), tag=0x300)
    case.add_event(walk(12), tag=0x301)

    # Pairs sharing columns, each shift with 0 to 4 idle issue cycles between.
    # The event starts on an idle engine so that the FIFO holds no backlog.
    hits, gaps = [], []
    for step in (3, 2, 1, 0, 3, 2):
        for idle in range(5):
            base = rng.randint(8, 16 - step)
            hits += [hit(base), hit(base + step)]
            gaps += [ISSUE_SPACING, ISSUE_SPACING + idle]
    gaps[0] = WAIT_IDLE
    case.add_event(hits, tag=0x302, gaps=gaps)

    case.add_event(walk(8), tag=0x303)
    case.add_event(walk(3), tag=0x304)
    case.add_event(walk(2), tag=0x305)
    gaps = [WAIT_IDLE] + [rng.randint(ISSUE_SPACING - 1, ISSUE_SPACING + 5) for _ in range(9)]
    case.add_event(walk(10), tag=0x306, gaps=gaps)
    return case


def case_many_peaks(lanes):
    purpose = "Two events of 256 peaks (candidate numbers up to 255), each followed by a burst of one-hit events"
    case = Case("many_peaks", purpose, lanes)
    case.windows = [(0, 6)] + [(0, 11)] * 3
    case.weights = [(64, 4)] + [(64, 0)] * 3
    case.threshold = 50
    case.table = [max(0, 255 - 12 * k) for k in range(model.TABLE_SIZE)]
    # Even columns on row bit 0 and odd columns on row bit 1 share two z values,
    # so one hit per window lights a checkerboard of isolated peaks. Every other
    # entry has a z of its own, 64 apart, so that one hit can light one cell.
    z_even, z_odd, z_single = 1000, 2000, 4000
    singles = {}

    def intercept(lane, layer, row_bit, column):
        u = (column & ~3) << 6 | 32
        if column % 2 == row_bit:
            z = (z_even if row_bit == 0 else z_odd) + lane
        else:
            z = z_single + 64 * singles.setdefault((lane, row_bit, column), len(singles))
        return model.intercept_word(u, z)
    case.intercept = intercept

    # fix the numbering of the single entries before any hit is built
    for column in range(model.COLUMNS):
        for row_bit in (0, 1):
            for lane in range(lanes):
                intercept(lane, 0, row_bit, column)

    def full(z):
        return [Hit(u=base << 6 | 32, z=z, layer=0, tag=0) for base in range(0, model.COLUMNS, 4)]

    def single(column, row):
        if column is None:
            return [Hit(u=0, z=0xFFFF, layer=0, tag=0)]
        index = singles[(row // 2, row % 2, column)]
        return [Hit(u=(column & ~3) << 6 | 32, z=z_single + 64 * index + 3, layer=0, tag=0)]

    top = case.rows - 1
    case.add_event(full(z_even), tag=0x400)
    for number, (column, row) in enumerate([(1, 0), (31, 30), (0, top), (16, 17), (5, 4), (None, None)]):
        case.add_event(single(column, row), tag=0x401 + number)
    case.add_event(full(z_odd), tag=0x410)
    for number, (column, row) in enumerate([(2, 1), (30, 1), (9, 12), (12, 3)]):
        case.add_event(single(column, row), tag=0x411 + number)
    return case


def case_saturation(lanes):
    case = Case("saturation", "Saturated sums, a saturated 2x2 plateau and a saturated non-convex plateau", lanes)
    case.windows = [(2000, 5)] + [(0, 11)] * 3
    case.weights = [(255, 6)] + [(64, 0)] * 3
    case.threshold = 100
    case.table = [max(0, 255 - 16 * k) for k in range(model.TABLE_SIZE)]
    u_hit, z_hit = 2000 + (10 << 5) + 16, 3000
    features = [(11, 10), (11, 11), (12, 10), (12, 11), (10, 20), (11, 21), (10, 22)]

    def intercept(lane, layer, row_bit, column):
        row = 2 * lane + row_bit
        distance = min(max(abs(column - c), abs(row - r)) for c, r in features)
        du, dz = level_offset(min(31, 3 * distance + (2 if distance else 0)), 6)
        sign = -1 if (column + row) % 2 else 1
        return model.intercept_word(u_hit + sign * du, z_hit + dz)
    case.intercept = intercept

    def hits(count, dz=(0,)):
        return [Hit(u=u_hit, z=z_hit + dz[n % len(dz)], layer=0, tag=0) for n in range(count)]

    case.add_event(hits(70), tag=0x500)
    case.add_event(hits(1, (40,)), tag=0x501)
    case.add_event(hits(2, (8, 16)), tag=0x502)
    case.add_event(hits(1), tag=0x503)
    # same slot as the first event: the sums start from zero again
    case.add_event(hits(3), tag=0x504)
    case.add_event(hits(80, (0, 9, 17)), tag=0x505)

    def check(engine):
        assert engine.counters[model.SAT_COUNT] > 0, "no saturation"
    case.check = check
    return case


EDGE_LEFT = {
    (0, 0): 200, (1, 0): 120, (0, 1): 120, (1, 1): 80,
    (1, 4): 160, (2, 4): 160, (1, 3): 40, (2, 3): 40, (1, 5): 40, (2, 5): 40, (0, 4): 64, (3, 4): 64,
    (0, 8): 160, (0, 9): 160, (1, 8): 48, (1, 9): 48,
    (1, 12): 152, (2, 13): 152, (2, 12): 72, (1, 13): 72,
    (2, 16): 152, (3, 15): 152, (2, 15): 72, (3, 16): 72,
    (1, 19): 16,
    (0, 22): 136, (1, 23): 136, (0, 24): 136, (0, 23): 96, (1, 22): 64, (1, 24): 64,
    (2, 26): 144, (3, 26): 144, (2, 27): 144, (3, 27): 144,
    (0, 31): 184, (0, 30): 120, (1, 31): 104, (1, 30): 88, (2, 31): 176, (3, 31): 176,
}

EDGE_RIGHT = {
    (31, 0): 200, (30, 0): 120, (31, 1): 120, (30, 1): 80,
    (31, 6): 160, (31, 7): 160, (30, 6): 56, (30, 7): 56,
    (30, 10): 160, (31, 10): 160, (30, 9): 48, (31, 9): 48, (30, 11): 48, (31, 11): 48, (29, 10): 96,
    (30, 14): 152, (31, 15): 152, (31, 14): 72, (30, 15): 72,
    (30, 19): 152, (31, 18): 152, (30, 18): 72, (31, 19): 72,
    (28, 22): 120, (29, 22): 64, (28, 23): 40,
    (29, 25): 144, (29, 26): 144, (29, 27): 144, (30, 26): 88, (28, 26): 88,
    (31, 31): 200, (31, 30): 120, (30, 31): 120, (30, 30): 80,
    (28, 31): 104,
}

EDGE_LEFT_TIES = {
    **{(c, r): 128 for c in (1, 2, 3) for r in (2, 3, 4)},
    **{(c, r): 160 for c in (1, 2, 3) for r in (9, 10, 11)}, (2, 10): 100,
    (0, 15): 144, (0, 16): 144, (0, 17): 144,
    (0, 20): 136, (1, 21): 136, (2, 22): 136, (3, 23): 136,
    (3, 26): 136, (2, 27): 136, (1, 28): 136, (0, 29): 136,
    (3, 31): 64,
}

EDGE_RIGHT_TIES = {
    (28, 0): 144, (29, 0): 144, (31, 0): 160, (31, 1): 160,
    (30, 3): 152, (31, 4): 152,
    (29, 12): 120, (30, 13): 120, (29, 14): 120,
    (30, 30): 176, (31, 30): 176, (30, 31): 176, (31, 31): 176,
}


def case_edges(lanes):
    case = Case("edges", "Windows and peaks at the grid edges, plateaus and ties in every direction, hits whose tag differs from the last hit's", lanes)
    case.windows = [(5000, 4), (100, 3), (6000, 5), (200, 7)]
    case.weights = [(64, 8)] * 4
    case.threshold = 16
    case.table = [248 - 8 * k for k in range(model.TABLE_SIZE)]
    background = 8

    # pattern hit per layer: below the offset, clamped, base 0 and base 28
    pattern_hits = [(3000, 10000), (0xFFFF, 20000), (6017, 30000), (200 + (28 << 7) + 5, 40000)]
    patterns = [EDGE_LEFT, EDGE_RIGHT, EDGE_LEFT_TIES, EDGE_RIGHT_TIES]

    def intercept(lane, layer, row_bit, column):
        row = 2 * lane + row_bit
        u, z = pattern_hits[layer]
        level = patterns[layer].get((column, row), background)
        du, dz = level_offset((248 - level) // 8, 8)
        if u + du > 0xFFFF or (column + row) % 2:
            du = -du
        if row % 3 == 0:
            dz = -dz
        return model.intercept_word(u + du, z + dz)
    case.intercept = intercept

    def pattern(layer, dz=0):
        u, z = pattern_hits[layer]
        return Hit(u=u, z=z + dz, layer=layer, tag=0)

    for layer in range(4):
        case.add_event([pattern(layer)], tag=0x600 + layer)
    case.add_event([pattern(0), pattern(2), pattern(1), pattern(3)], tag=0x604)
    case.add_event([pattern(0), pattern(0), pattern(1, dz=3)], tag=0x605)

    # only the last hit's tag counts, and bit 47 is ignored
    hits = [pattern(2, dz=-2), pattern(3), pattern(2, dz=1)]
    hits[0].tag, hits[1].tag = 0x123, 0xFFF
    hits[0].reserved = hits[2].reserved = 1
    case.add_event(hits, tag=0xABC, keep_tags=True)
    return case


def case_stalls(lanes):
    case = Case("stalls", "Ordinary multi-event traffic in bursts longer than the FIFO", lanes)
    geometry = Geometry(case.rows)
    geometry.configure(case)
    case.threshold = 400
    rng = random.Random(1007)

    for number, tracks in enumerate((3, 9, 1, 12, 5, 2, 10)):
        hits = []
        for column, row in place_tracks(rng, tracks, (10.5, 14.5), case.rows, pairs=1):
            hits += geometry.track(rng, column, row)
        rng.shuffle(hits)
        case.add_event(hits, tag=0x700 + number)
    return case


def case_ahb(lanes):
    case = Case("ahb", "Short events for the register tests, then four events of six tracks with gaps on the link", lanes)
    geometry = Geometry(case.rows)
    geometry.configure(case)
    case.threshold = 150
    rng = random.Random(1008)

    def hit(layer, row):
        return geometry.hit(layer, 6.0 + rng.uniform(-0.2, 0.2), row)

    case.add_event([hit(0, 8.5), hit(1, 8.4)], tag=0x801, gaps=[WAIT_IDLE, 0])
    case.add_event([hit(0, 20.5)], tag=0x802, gaps=[WAIT_IDLE])
    case.add_event([hit(0, 4.5), hit(1, 25.5), hit(0, 4.6)], tag=0x803, gaps=[WAIT_IDLE, 0, 0])

    # longer traffic with gaps on the link, for the counters read while counting
    for number in range(4):
        hits = []
        for column, row in place_tracks(rng, 6, (3.5, 9.5), case.rows):
            hits += geometry.track(rng, column, row)
        rng.shuffle(hits)
        case.add_event(hits, tag=0x810 + number, gaps=[rng.randint(0, 40) for _ in hits])
    return case


class StaleCopy(model.Config):
    """Settings whose table copy in one lane pair holds another weight at one entry."""

    def __init__(self, config, pair, index, weight):
        super().__init__(config.lanes)
        self.__dict__.update(vars(config))
        self.pair = pair
        self.stale_table = list(config.table)
        self.stale_table[index] = weight

    def vote(self, lane, row_bit, column, hit):
        if lane // 2 != self.pair:
            return super().vote(lane, row_bit, column, hit)
        table, self.table = self.table, self.stale_table
        try:
            return super().vote(lane, row_bit, column, hit)
        finally:
            self.table = table


def case_table_order(lanes):
    purpose = ("TABLE[31] written first, then the other entries with distinct weights, and votes at index 31 "
               "around a peak in every lane pair")
    case = Case("table_order", purpose, lanes)
    case.windows = [(1000, 5)] + [(0, 11)] * 3
    case.weights = [(64, 6)] + [(64, 0)] * 3
    case.threshold = 120
    case.table = [250 - 6 * k for k in range(model.TABLE_SIZE - 1)] + [12]
    case.table_order = [31] + list(range(31))
    assert len(set(case.table)) == model.TABLE_SIZE
    bases = (0, 14, 28)
    z_hit = 3000

    def u_hit(base):
        return 1000 + (base << 5) + 16

    def window_base(column):
        return max(base for base in bases if base <= column)

    # One peak per lane pair in alternate windows, and one in every window for
    # lanes 6 and 7. Each peak has one shoulder, and every other cell of the
    # window is far enough from the hits to vote at index 31.
    peaks, shoulders = {}, {}
    for window, base in enumerate(bases):
        for pair in range(lanes // 2):
            if (pair + window) % 2 and pair != 3:
                continue
            cell = (base + 1 + pair % 2, 4 * pair + 1 + (pair + window) % 2)
            peaks[cell] = (0, 1, 2, 4)[(pair + window) % 4]
            dc, dr = model.neighbours()[(3 * pair + window) % 8]
            shoulders[(cell[0] + dc, cell[1] + dr)] = 8 + 2 * (pair % 4)
    for cell in peaks:
        assert all(max(abs(cell[0] - c), abs(cell[1] - r)) >= 3 for c, r in peaks if (c, r) != cell)

    def intercept(lane, layer, row_bit, column):
        cell = (column, 2 * lane + row_bit)
        u = u_hit(window_base(column))
        if cell in peaks:
            du, dz = level_offset(peaks[cell], 6)
            return model.intercept_word(u + du, z_hit + dz)
        if cell in shoulders:
            du, dz = level_offset(shoulders[cell], 6)
            return model.intercept_word(u + du, z_hit - dz)
        return model.intercept_word(u + model.MAGNITUDE_MAX, z_hit)
    case.intercept = intercept

    def hits(*placements):
        return [Hit(u=u_hit(base), z=z_hit + dz, layer=0, tag=0) for base, dz in placements]

    events = [
        hits((0, 0)),
        hits((14, 0), (14, 8)),
        hits((28, 0), (28, 8), (28, 16)),
        hits((0, 16), (14, 0), (28, 8), (0, 0), (14, 16)),
        hits((14, 16), (14, 16), (14, 0), (14, 8)),
    ]
    for number, event in enumerate(events):
        case.add_event(event, tag=0x900 + number)

    def check(engine):
        for event, event_hits in zip(engine.events, events):
            touched = {base for base in bases if any(hit.u == u_hit(base) for hit in event_hits)}
            expected = sorted(cell for cell in peaks if window_base(cell[0]) in touched)
            found = sorted((column, row) for column, row, _, _, _ in event.peaks)
            assert found == expected, f"event 0x{event.tag:03x} peaks at {found}, not at its peak cells"

        # Show that each copy's entry 31 reaches a candidate: a copy that
        # holds the last weight written instead must change some candidate.
        last_weight = case.table[case.table_order[-1]]
        for pair in range(lanes // 2):
            stale = model.Engine(StaleCopy(engine.config, pair, 31, last_weight))
            for _, hit in case.stream:
                stale.accept(hit.encode())
            changed = sum(a != b for a, b in zip(stale.candidates, engine.candidates))
            changed += abs(len(stale.candidates) - len(engine.candidates))
            assert changed, f"a stale TABLE[31] in lanes {2 * pair} and {2 * pair + 1} changes no candidate"
            print(f"case {case.name}: TABLE[31] of lanes {2 * pair} and {2 * pair + 1} "
                  f"holding {last_weight} changes {changed} candidates", flush=True)
    case.check = check
    return case


# Cases with lanes masked

def unmasked(case, config):
    """The model's engine for the case's hits with no lane masked."""
    plain = copy.copy(config)
    plain.lane_mask = 0
    engine = model.Engine(plain)
    for _, hit in case.stream:
        engine.accept(hit.encode())
    return engine


def dropped_peaks(engine):
    return sum(len(event.dropped) for event in engine.events)


def case_workload_masked(lanes):
    case = case_workload(lanes)
    case.name = "workload_masked"
    case.purpose = "The eight events of workload with lane 6 masked"
    case.mask_every_event(1 << 6)

    def check(engine):
        assert dropped_peaks(engine), "masking lane 6 drops no peak of the workload"
    case.check = check
    return case


def case_latency_masked(lanes):
    case = case_latency(lanes)
    case.name = "latency_masked"
    case.purpose = "The events of latency with lanes 0 and 15 masked, which leaves every candidate as it was"
    case.mask_every_event(1 << 0 | 1 << 15)
    single_track = case.check

    def check(engine):
        single_track(engine)
        assert engine.candidates == unmasked(case, engine.config).candidates, "the mask changes a latency candidate"
    case.check = check
    return case


def case_saturation_masked(lanes):
    case = case_saturation(lanes)
    case.name = "saturation_masked"
    case.purpose = "The events of saturation with lane 5 masked, which holds the saturated 2x2 plateau"
    case.mask_every_event(1 << 5)

    def check(engine):
        plain = unmasked(case, engine.config)
        saturated = engine.counters[model.SAT_COUNT]
        assert 0 < saturated < plain.counters[model.SAT_COUNT], "the mask leaves SAT_COUNT as it was"
        print(f"case {case.name}: SAT_COUNT {saturated}, {plain.counters[model.SAT_COUNT]} without the mask", flush=True)
    case.check = check
    return case


FAILED_LANE = 9

# z bit 9 of every word in the failed lane's memory reads 0
STUCK_BITS = 1 << 25


def case_masked(lanes):
    purpose = (f"Multi-event traffic over columns 4 to 12 with lane {FAILED_LANE} masked, "
               "its intercepts corrupted by a stuck bit")
    case = Case("masked", purpose, lanes)
    geometry = Geometry(case.rows)
    geometry.configure(case)
    case.threshold = 400
    case.lane_mask = 1 << FAILED_LANE
    rng = random.Random(1010)

    healthy = case.intercept

    def intercept(lane, layer, row_bit, column):
        word = healthy(lane, layer, row_bit, column)
        return word & ~STUCK_BITS if lane == FAILED_LANE else word
    case.intercept = intercept

    # Every other event has a track on the failed lane's rows, whose peak the mask drops
    for number, tracks in enumerate((4, 10, 2, 12, 6, 3, 9)):
        fixed = [(rng.uniform(4.5, 11.5), rng.uniform(17.5, 19.5))] if number % 2 == 0 else []
        hits = []
        for column, row in place_tracks(rng, tracks, (3.5, 12.5), case.rows, pairs=1, fixed=fixed):
            hits += geometry.track(rng, column, row)
        rng.shuffle(hits)
        case.add_event(hits, tag=0xA00 + number)

    def check(engine):
        plain = unmasked(case, engine.config)
        changed = sum(a != b for a, b in zip(plain.candidates, engine.candidates))
        changed += abs(len(plain.candidates) - len(engine.candidates))
        assert dropped_peaks(engine) and changed, "the mask changes nothing in the traffic"
        print(f"case {case.name}: the mask drops {dropped_peaks(engine)} peaks; "
              f"without it {changed} candidates differ", flush=True)
    case.check = check
    return case


MASK_TRACK_BASE = 9
MASK_COMB_BASE = 20


def case_lane_mask(lanes):
    purpose = ("A track across lane 3 with and without the mask, and a comb with a peak on every row under masks "
               "at the grid edges, on adjacent lanes and on every lane")
    case = Case("lane_mask", purpose, lanes)
    case.windows = [(0, 5)] * model.LAYERS
    case.weights = [(64, 6)] * model.LAYERS
    case.threshold = 256
    levels = [250, 125, 100, 50, 30, 20, 10, 5]
    case.table = levels + [0] * (model.TABLE_SIZE - len(levels))
    z_hit = 30000

    def u_hit(base):
        return (base << 5) + 16

    # Votes of one hit. Four hits, one on each layer, give the track 40, 400,
    # 1000, 1000, 400 and 40 on rows 4 to 9 of column 10 and half of that in
    # columns 9 and 11. The comb has peaks of 400 on the even rows of column
    # 20 and on the odd rows of column 22, with lower shoulders between.
    votes = {}
    for row, vote in zip(range(4, 10), (10, 100, 250, 250, 100, 10)):
        votes[(10, row)] = vote
        votes[(9, row)] = votes[(11, row)] = vote // 2
    for row in range(case.rows):
        votes[(20, row)] = 10 if row % 2 else 100
        votes[(21, row)] = 20
        votes[(22, row)] = 100 if row % 2 else 5
        if row % 4 == 0:
            votes[(23, row)] = 30

    def intercept(lane, layer, row_bit, column):
        row = 2 * lane + row_bit
        vote = votes.get((column, row), 0)
        du, dz = level_offset(case.table.index(vote) if vote else model.TABLE_SIZE - 1, 6)
        if (column + row) % 2:
            du = -du
        if row % 3 == 0:
            dz = -dz
        base = MASK_TRACK_BASE if column < MASK_COMB_BASE else MASK_COMB_BASE
        return model.intercept_word(u_hit(base) + du, z_hit + dz)
    case.intercept = intercept

    def bundle(base):
        return [Hit(u=u_hit(base), z=z_hit, layer=layer, tag=0) for layer in range(model.LAYERS)]

    # hits that open the comb's window and vote nowhere
    def nulls(count):
        return [Hit(u=u_hit(MASK_COMB_BASE), z=FAR_Z, layer=n % model.LAYERS, tag=0) for n in range(count)]

    lane = {l: 1 << l for l in range(lanes)}
    events = [
        (bundle(MASK_TRACK_BASE), 0),
        (bundle(MASK_TRACK_BASE), lane[3]),
        (bundle(MASK_TRACK_BASE), 0),
        (bundle(MASK_COMB_BASE), 0),
        (bundle(MASK_COMB_BASE), lane[0]),
        (bundle(MASK_COMB_BASE), lane[15]),
        (bundle(MASK_TRACK_BASE) + bundle(MASK_COMB_BASE), lane[3] | lane[4] | lane[10]),
        (bundle(MASK_COMB_BASE), 0xFFFF),
        (nulls(20) + bundle(MASK_COMB_BASE), 0x5555),
        (bundle(MASK_TRACK_BASE), 0),
    ]
    for number, (hits, mask) in enumerate(events):
        case.add_event(hits, tag=0xB00 + number, mask=mask)

    def check(engine):
        track, masked_track = engine.events[0], engine.events[1]
        assert [peak[:2] for peak in track.peaks] == [(10, 6)], track.peaks
        assert masked_track.peaks == [] and masked_track.dropped == [(10, 5), (10, 8)], masked_track.dropped

        # Without the rule the masked track would leave as two displaced candidates
        bare = copy.deepcopy(masked_track)
        bare.peaks, bare.candidates, bare.dropped = [], [], []
        model.scan(bare, case.threshold)
        rows = [row + y / 128 for _, row, _, y, _ in bare.peaks]
        assert len(rows) == 2 and abs(rows[0] - 4.9) < 0.05 and abs(rows[1] - 8.1) < 0.05, rows
        print(f"case {case.name}: lane 3 masked, the track would leave candidates at rows "
              f"{rows[0]:.2f} and {rows[1]:.2f} without the rule", flush=True)

        counts = [len(event.candidates) for event in engine.events]
        assert counts == [1, 0, 1, 32, 29, 29, 22, 0, 1, 1], counts
    case.check = check
    return case


BUILDERS = [case_workload, case_latency, case_overlap, case_many_peaks,
            case_saturation, case_edges, case_stalls, case_ahb, case_table_order,
            case_masked, case_lane_mask, case_workload_masked, case_latency_masked, case_saturation_masked]


# File writing and reading

def hex_file(words, digits):
    lines = [f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    return "\n".join(lines) + "\n"


def read_hex(path):
    words = [int(line, 16) for line in path.read_text().split()]
    assert words and words[0] == len(words) - 1, f"{path}: entry count does not match"
    return words[1:]


def generate(case):
    config = model.Config(case.lanes)
    writes = case.register_writes()
    for address, data in writes:
        config.write(address, data)

    # write only the intercepts that some hit reads
    needed = set()
    for _, hit in case.stream:
        needed.update(config.reads(hit))
    for lane, index in sorted(needed):
        word = case.intercept(lane, index >> 6, index >> 5 & 1, index & 0x1F)
        writes.append((model.intercept_address(lane, index), word))

    engine = model.run_case(writes, [hit.encode() for _, hit in case.stream], case.lanes, case.masks)
    assert len(engine.events) == len(case.events), f"{case.name}: an event is left open"
    assert not engine.open
    for event in engine.events:
        assert event.borderline_updates == 0, f"{case.name}: event 0x{event.tag:03x} reaches 65535 exactly"
    if case.check:
        case.check(engine)

    events = [mask << MASK_SHIFT | flags | len(event.candidates)
              for flags, mask, event in zip(case.events, case.masks, engine.events)]
    expect = [engine.counters[model.HIT_COUNT], engine.counters[model.EVENT_COUNT],
              engine.counters[model.CAND_COUNT], engine.counters[model.SAT_COUNT],
              sum(event.voted_cells() for event in engine.events)]
    files = {
        "config.hex": hex_file([address << 32 | data for address, data in writes], 12),
        "hits.hex": hex_file([gap << 48 | hit.encode() for gap, hit in case.stream], 16),
        "cands.hex": hex_file(engine.candidates, 16),
        "events.hex": hex_file(events, 16),
        "expect.hex": hex_file(expect, 16),
    }
    return files, engine, writes


def replay(folder, lanes):
    """Run the model on the files as written and compare with their expectations."""
    writes = [(word >> 32, word & 0xFFFF_FFFF) for word in read_hex(folder / "config.hex")]
    hits = [word & (1 << 48) - 1 for word in read_hex(folder / "hits.hex")]
    masks = [word >> MASK_SHIFT & 0xFFFF for word in read_hex(folder / "events.hex")]
    engine = model.run_case(writes, hits, lanes, masks)
    expect = read_hex(folder / "expect.hex")
    problems = []
    if engine.candidates != read_hex(folder / "cands.hex"):
        problems.append("candidates differ from cands.hex")
    counters = [engine.counters[name] for name in (model.HIT_COUNT, model.EVENT_COUNT,
                                                   model.CAND_COUNT, model.SAT_COUNT)]
    if counters != expect[:4]:
        problems.append(f"counters {counters} differ from expect.hex {expect[:4]}")
    counts = [word & 0xFFFF for word in read_hex(folder / "events.hex")]
    if counts != [len(event.candidates) for event in engine.events]:
        problems.append("candidate counts differ from events.hex")
    return problems


# Summary document

def readme(summaries):
    lines = [
        "Test cases",
        "==========",
        "",
        "Each folder holds one case for the top-level testbench: the register writes",
        "that configure the engine, the hits to send, and the candidates and counts",
        "that the reference model expects. The files are generated by",
        "``model/make_cases.py`` from ``model/merbabu_model.py`` with fixed seeds, so",
        "edit the generator and never the files. From the repository root,",
        "``python3 model/make_cases.py`` writes them again, and",
        "``python3 model/make_cases.py --check`` regenerates them into a temporary",
        "folder and fails on any difference from what is here.",
        "",
        "Files",
        "-----",
        "",
        "Every file starts with the number of entries N in hex, followed by N lines of",
        "one hex word each, ready for ``$readmemh`` into 64-bit arrays.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Entry",
        "   * - ``config.hex``",
        "     - an AHB write, ``{16'haddr, 32'hdata}`` in 12 digits, to perform in order",
        "       after reset with the engine stopped (you set ``CTRL.run`` afterwards)",
        "   * - ``hits.hex``",
        "     - [63:48] idle cycles before the hit is offered, [47:0] ``hit_data``",
        "       (a gap of ``ffff`` means wait until every candidate expected so far",
        "       has appeared, then 20 more cycles)",
        "   * - ``cands.hex``",
        "     - an expected ``cand_data``, in order",
        "   * - ``events.hex``",
        "     - one per event: [15:0] candidates, [16] single-track latency event,",
        "       [17] queued event, [18] 160-hit workload event, [47:32] the",
        "       ``LANE_MASK`` under which the event is accumulated and scanned",
        "   * - ``expect.hex``",
        "     - ``HIT_COUNT``, ``EVENT_COUNT``, ``CAND_COUNT`` and ``SAT_COUNT`` at the",
        "       end, then the number of cells that end an event with a non-zero sum,",
        "       added over the events (for information)",
        "",
        "The writes cover ``WINDOW``, ``WEIGHT_CFG``, ``THRESHOLD``, all of ``TABLE``",
        "and exactly the ``INTERCEPT`` entries that some hit of the case reads. The",
        "other intercepts are left unwritten to keep the simulation short. A masked",
        "lane still reads its intercepts, so its entries are written too. When the",
        "first event has a lane mask, ``LANE_MASK`` is written after ``THRESHOLD``.",
        "The cases are drawn for 16 lanes (32 rows).",
        "",
        "When an event's mask differs from the one before, you must let the scan of",
        "the event ahead end, clear ``CTRL.run``, wait for ``STATUS.idle``, write",
        "``LANE_MASK`` and set ``CTRL.run`` again before its first hit. The cases",
        "without a mask have the same files as in release 1.2.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Hits",
        "     - Events",
        "     - Candidates",
        "     - Writes",
        "     - ``SAT_COUNT``",
        "     - Content",
    ]
    for summary in summaries:
        lines += [
            f"   * - ``{summary['name']}``",
            f"     - {summary['hits']}",
            f"     - {summary['events']}",
            f"     - {summary['candidates']}",
            f"     - {summary['writes']}",
            f"     - {summary['saturated']}",
            f"     - {summary['purpose']}",
        ]
    lines += [
        "",
        "In ``overlap`` a hit offered 7 + g idle cycles after the previous transfer",
        "reaches an empty FIFO and leaves g idle issue cycles after the previous hit.",
        "Pairs of hits with windows shifted by 0 to 3 columns and g from 0 to 4 make",
        "the same accumulator word recur 2 to 12 cycles apart. Those events start",
        "after a wait for idle, so that no backlog in the FIFO closes the gaps. A",
        "recurrence one cycle apart cannot occur, because consecutive updates always",
        "differ in row bit.",
        "",
        "No update in any case brings a sum to exactly 65535 without an overflow, or",
        "adds to a sum held at 65535 while no other sum of the update overflows. So",
        "``SAT_COUNT`` does not depend on whether such an update counts.",
        "",
        "Each ``workload`` event opens with one hit of a track at column 29. Sent",
        "back to back, its updates are issued while the scan of the event ahead is",
        "still finishing, and the track's other three hits, later in the event, add",
        "to the same cells. With eight events every slot is used twice, so the",
        "second round of events finds slots that an earlier event has left behind.",
        "",
        "The ``stalls`` case is meant to run with random gaps on the link, which the",
        "testbench inserts itself, and the ``ahb`` case serves the register tests.",
        "Its last four events have gaps of up to 40 idle cycles between hits, so that",
        "the testbench can read the counters many times while they count.",
        "",
        "In ``table_order`` ``TABLE[31]`` is written first and the other entries",
        "after it, with 32 distinct weights. The other cases write ``TABLE[31]`` last.",
        "Every lane pair has a peak whose neighbours, apart from one shoulder, vote at",
        "index 31. A table copy whose entry 31 takes a later write therefore changes",
        "the sum of some candidate, and the generator checks this for each lane pair",
        "with the model. The testbench runs this case as",
        "``+test=reset_both +case=table_order``, after its sweep of both resets.",
        "",
        "Masked cases",
        "------------",
        "",
        "A masked lane votes 0, and a peak whose 3x3 window holds a row of a masked",
        "lane leaves no candidate. The generator checks each masked case against the",
        "same hits with no lane masked, so that the mask is seen to matter.",
        "",
        "In ``lane_mask`` four hits, one on each layer, give the track 40, 400, 1000,",
        "1000, 400 and 40 on rows 4 to 9 of column 10 and half of that in columns 9",
        "and 11, at a threshold of 256. Without a mask it leaves one candidate at row",
        "6. With lane 3 masked, rows 6 and 7 read 0, and the peaks at rows 5 and 8,",
        "which would leave as candidates near rows 4.9 and 8.1, are dropped. The",
        "comb has a peak of 400 on every even row of column 20 and every odd row of",
        "column 22, so that a masked lane ``l`` drops exactly rows ``2l-1`` to",
        "``2l+2`` and keeps the rows beside them. The track comes first without a",
        "mask, then with lane 3 masked, then without again. The comb follows with",
        "no mask, lane 0, lane 15, lanes 3, 4 and 10 (beside the track), all lanes",
        "and the even lanes, and the track ends the case without a mask. The comb",
        "under the even lanes opens with 20 hits that vote nowhere, so that its",
        "hits can queue in the engine.",
        "",
        "In ``masked`` each event has 2 to 12 tracks, and lane 9 is masked. Bit 9 of",
        "every z in lane 9's memory reads 0, so without the mask that lane votes for",
        "tracks some rows away and changes their candidates. Every other event has",
        "a track on rows 18 and 19, whose peak the mask drops.",
        "",
        "``workload_masked``, ``latency_masked`` and ``saturation_masked`` hold the",
        "hits and settings of ``workload``, ``latency`` and ``saturation`` with lane",
        "6, lanes 0 and 15, and lane 5 masked. The masked lanes of",
        "``latency_masked`` lie far from every track, so its candidates are those",
        "of ``latency``. Lane 5 holds the saturated 2x2 plateau of ``saturation``,",
        "so masking it lowers ``SAT_COUNT``.",
        "",
        "Timing estimates",
        "----------------",
        "",
        "These figures come from the pipeline's stage count and are estimates only. The",
        "testbench measures the real ones. A single-track event on an idle engine is",
        "estimated at 8N + 38 + 2T cycles for N hits and T touched columns. A queued",
        "event adds the issue, drain and scan of the event ahead, 8N + 16 + 2T of that",
        "event. A workload event is estimated from its first hit, with one more cycle",
        "for each candidate after the first.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Tag",
        "     - Kind",
        "     - Hits",
        "     - Touched columns",
        "     - Candidates",
        "     - Estimate (cycles)",
    ]
    for summary in summaries:
        for row in summary["timing"]:
            lines += [f"   * - ``{summary['name']}``"] + [f"     - {item}" for item in row]
    return "\n".join(lines) + "\n"


def timing_rows(case, engine):
    rows = []
    previous = None
    for flags, event in zip(case.events, engine.events):
        touched = len(event.touched)
        candidates = len(event.candidates)
        if flags & FLAG_LATENCY:
            kind, estimate = "latency", model.latency_estimate(event.hits, touched)
        elif flags & FLAG_QUEUED:
            kind = "queued latency"
            estimate = model.queued_latency_estimate(previous.hits, len(previous.touched), event.hits, touched)
        elif flags & FLAG_WORKLOAD:
            kind, estimate = "event cycles", model.event_cycles_estimate(event.hits, touched, candidates)
        else:
            kind = None
        if kind:
            rows.append([f"0x{event.tag:03x}", kind, event.hits, touched, candidates, estimate])
        previous = event
    return rows


def build_all(folder, lanes):
    summaries = []
    for builder in BUILDERS:
        case = builder(lanes)
        print(f"case {case.name}: building", flush=True)
        files, engine, writes = generate(case)
        target = folder / case.name
        target.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (target / name).write_text(text)
        problems = replay(target, lanes)
        if problems:
            raise SystemExit(f"case {case.name}: replay failed: " + "; ".join(problems))
        summary = dict(name=case.name, purpose=case.purpose, hits=len(case.stream),
                       events=len(engine.events), candidates=len(engine.candidates),
                       writes=len(writes), saturated=engine.counters[model.SAT_COUNT],
                       timing=timing_rows(case, engine))
        summaries.append(summary)
        print(f"case {case.name}: {summary['hits']} hits, {summary['events']} events, "
              f"{summary['candidates']} candidates, {summary['writes']} writes, "
              f"SAT_COUNT {summary['saturated']}, replay matches", flush=True)
    (folder / "README.rst").write_text(readme(summaries))
    return summaries


def compare(generated, committed):
    """List the differences between two case trees."""
    differences = []
    names = sorted({path.relative_to(generated) for path in generated.rglob("*") if path.is_file()}
                   | {path.relative_to(committed) for path in committed.rglob("*") if path.is_file()})
    for name in names:
        new, old = generated / name, committed / name
        if not old.exists():
            differences.append(f"{name}: missing from {committed}")
        elif not new.exists():
            differences.append(f"{name}: not generated any more")
        elif new.read_text() != old.read_text():
            diff = difflib.unified_diff(old.read_text().splitlines(), new.read_text().splitlines(),
                                        "committed", "generated", n=0, lineterm="")
            detail = [line for line in diff if not line.startswith(("---", "+++", "@@"))][:4]
            differences.append(f"{name}: differs: " + " ".join(detail))
    return differences


def check(lanes):
    with tempfile.TemporaryDirectory() as scratch:
        generated = Path(scratch)
        build_all(generated, lanes)
        differences = compare(generated, CASES)
    for line in differences:
        print(f"FAIL {line}")
    if differences:
        print(f"check: {len(differences)} files differ from tests/cases; run python3 model/make_cases.py")
        return 1
    print("check: tests/cases matches the generator")
    return 0


def selftest(lanes):
    """Show that the comparison and the replay catch a corrupted case."""
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch) / "ahb"
        folder.mkdir()
        case = case_ahb(lanes)
        files, _, _ = generate(case)
        for name, text in files.items():
            (folder / name).write_text(text)
        pristine = Path(scratch) / "pristine"
        pristine.mkdir()
        for name, text in files.items():
            (pristine / name).write_text(text)

        # flip one bit of the first expected candidate
        lines = files["cands.hex"].splitlines()
        lines[1] = f"{int(lines[1], 16) ^ 1 << 40:016x}"
        (folder / "cands.hex").write_text("\n".join(lines) + "\n")
        differences = compare(pristine, folder)
        problems = replay(folder, lanes)
        print(f"selftest: corrupted candidate, comparison reports {differences}")
        print(f"selftest: corrupted candidate, replay reports {problems}")
        if not differences or not problems:
            print("FAIL selftest: a corrupted candidate went unnoticed")
            failures += 1

        # drop the last intercept write
        (folder / "cands.hex").write_text(files["cands.hex"])
        lines = files["config.hex"].splitlines()
        (folder / "config.hex").write_text("\n".join([f"{len(lines) - 2:012x}"] + lines[1:-1]) + "\n")
        try:
            replay(folder, lanes)
            print("FAIL selftest: a missing intercept write went unnoticed")
            failures += 1
        except model.UndefinedIntercept as error:
            print(f"selftest: missing intercept write, replay reports: {error}")

    print(f"selftest: {2 - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--selftest", action="store_true", help="show that a corrupted case is caught")
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()

    if args.selftest:
        return selftest(model.LANES)
    if args.check:
        return check(model.LANES)
    build_all(args.out, model.LANES)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
