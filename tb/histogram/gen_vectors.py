#!/usr/bin/env python3
"""Crossings and expected seeds for the histogram unit testbench."""

import argparse
import pathlib
import sys

import numpy as np

from tpgmodel import generator, geometry, partition
from tpgmodel.partition import Record

MODULES = 8
BEATS = 12
SLOTS = 16
TILE_ROWS = 12
TILE_COLS = 8
GRID_ROWS = 18
GRID_COLS = 36
ENERGY_MAX = (1 << 18) - 1
CAP = partition.MAXIMA_PER_ROW_PAIR

GEOMETRY = geometry.default_geometry()


class Crossing:
    def __init__(self, name, records, gap=0, reset=0):
        self.name = name
        self.records = [list(lane) for lane in records]
        self.gap = gap
        self.reset = reset
        self.writes = []
        for lane in self.records:
            if len(lane) > BEATS:
                raise ValueError(f"{name}: more than {BEATS} records in a lane")


def record(lane, row, col, energy, index=0):
    r0, c0 = GEOMETRY.tile_origin(lane)
    if not (0 <= row - r0 < TILE_ROWS and 0 <= col - c0 < TILE_COLS):
        raise ValueError(f"bin ({row}, {col}) is outside the tile of lane {lane}")
    return Record(lane, index, energy, row, col, 64 * col + 32, 64 * row + 32)


def covering_lanes(row, col):
    return [m for m in range(MODULES) if GEOMETRY.bank_covers(m, row, col)]


def from_bins(name, bins, rng=None, **options):
    """Records that give the listed partition bins their values.

    Bins that no tile covers are left out. A value above ENERGY_MAX takes
    several records, and a seam bin is split over two of its lanes while
    they have room.
    """
    lanes = [[] for _ in range(MODULES)]

    def least_loaded(row, col, exclude=()):
        choices = [m for m in covering_lanes(row, col) if m not in exclude and len(lanes[m]) < BEATS]
        if not choices:
            raise ValueError(f"{name}: no lane has room for bin ({row}, {col})")
        return min(choices, key=lambda m: len(lanes[m]))

    for (row, col), value in bins.items():
        if not covering_lanes(row, col):
            continue
        while value > 0:
            part = min(value, ENERGY_MAX)
            lane = least_loaded(row, col)
            lanes[lane].append(record(lane, row, col, part))
            value -= part

    for (row, col), value in bins.items():
        partners = covering_lanes(row, col)
        if len(partners) < 2 or value < 2 or value > ENERGY_MAX:
            continue
        first = next(m for m in partners if any(r.row == row and r.col == col for r in lanes[m]))
        if all(len(lanes[m]) >= BEATS for m in partners if m != first):
            continue
        second = least_loaded(row, col, exclude=(first,))
        index = next(i for i, r in enumerate(lanes[first]) if r.row == row and r.col == col)
        lanes[first][index] = record(first, row, col, value // 2)
        lanes[second].append(record(second, row, col, value - value // 2))

    if rng is not None:
        for lane in lanes:
            rng.shuffle(lane)
    return Crossing(name, lanes, **options)


def pad(lane_records):
    padded = list(lane_records)
    while len(padded) < BEATS:
        padded.append(Record(0, 0, 0, 0, 0, 0, 0))
    return padded


# Record and seed packing as in tpg_pkg

def pack_record(rec):
    return (rec.energy << 35) | (rec.row << 30) | (rec.col << 24) | (rec.x << 12) | rec.y


SUM_W = 16


def pack_seed(seed):
    return ((1 << (SUM_W + 29)) | (seed.row << (SUM_W + 24)) | (seed.col << (SUM_W + 18))
            | (seed.energy << SUM_W) | seed.sum)


def pack_crossing(tag, bx, version):
    return (tag << 17) | (bx << 1) | version


# Directed crossings

def directed(rng, t_seed):
    cases = []

    # ties on plateaus
    cases.append(from_bins("plateau 2x2", {(5, 5): 500, (5, 6): 500, (6, 5): 500, (6, 6): 500}))
    cases.append(from_bins("plateau 3x3", {(r, c): 700 for r in range(9, 12) for c in range(14, 17)}))
    cases.append(from_bins("plateau row", {(10, c): 300 for c in range(3, 9)}))
    cases.append(from_bins("plateau column", {(r, 20): 300 for r in range(4, 9)}))
    cases.append(from_bins("diagonal pairs", {(4, 4): 900, (5, 3): 900, (8, 10): 900, (9, 11): 900,
                                              (12, 30): 400, (13, 29): 400, (13, 31): 400}))
    cases.append(from_bins("pair boundary tie", {(7, 12): 800, (8, 12): 800, (9, 22): 650, (10, 23): 650}))

    # more maxima in one row pair than the cap, in both rows, and exactly the cap
    peaks = {}
    for i, col in enumerate(range(2, 34, 3)):
        peaks[(8 + (i % 2), col)] = 200 + 37 * i
    cases.append(from_bins("row pair cap", peaks))
    for extra in (0, 1):
        peaks = {(10 + (i % 2), 6 + 3 * i): 300 + 50 * (i % 3) for i in range(CAP + extra)}
        cases.append(from_bins(f"{CAP + extra} maxima in a row pair", peaks))

    # more than sixteen maxima without the cap
    peaks = {}
    for pair in range(1, 9):
        for i in range(CAP):
            peaks[(2 * pair + (i % 2), 7 + 4 * i + pair % 2)] = 150 + 20 * ((pair * 7 + i * 3) % 11)
    cases.append(from_bins("overflow within the cap", peaks, rng))

    # more than sixteen maxima, equal sums broken by raster order
    peaks = {}
    for pair in range(1, 9):
        for i, col in enumerate(range(2 + pair % 2, 34, 4)):
            value = 1000 if (pair + i) % 3 == 0 else 100 + 13 * pair + 7 * i
            peaks[(2 * pair + (i % 2), col)] = value
    cases.append(from_bins("overflow and ties", peaks, rng))

    # equal sums with different seed bins, and equal seed bins with different sums
    cases.append(from_bins("sum ranking", {(4, 4): 1000, (4, 5): 600, (10, 10): 1500,
                                           (14, 20): 1000, (14, 21): 500, (15, 20): 100}))

    # saturation in a bank, across banks at a seam, and in the 3x3 sum
    lanes = [[] for _ in range(MODULES)]
    lanes[0] = [record(0, 6, 3, 100000 + 1000 * i) for i in range(BEATS)]
    lanes[1] = [record(1, 10, 12, 200000)] * 2
    lanes[4] = [record(4, 10, 12, 200000), record(4, 15, 9, ENERGY_MAX), record(4, 15, 9, 1)]
    lanes[5] = [record(5, 10, 12, 150000)]
    cases.append(Crossing("saturation", lanes))
    cases.append(from_bins("saturated block", {(r, c): ENERGY_MAX for r in range(11, 14)
                                               for c in range(24, 27)}))

    # one word on consecutive clocks: same bin, same group, same word, every other clock
    lanes = [[] for _ in range(MODULES)]
    lanes[0] = [record(0, 4, 2, 10 + i) for i in range(3)]
    lanes[0] += [record(0, 4, 3, 40), record(0, 4, 2, 41), record(0, 4, 3, 42)]
    lanes[0] += [record(0, 5, 6, 50), record(0, 4, 6, 51), record(0, 5, 6, 52)]
    lanes[0] += [record(0, 6, 6, 60), record(0, 5, 6, 61), record(0, 6, 6, 62)]
    lanes[1] = [record(1, 9, 12, 1000 + i) for i in range(BEATS)]
    lanes[2] = [record(2, 3 + (i % 2), 18 + (i // 2) % 2, 100 + i) for i in range(BEATS)]
    lanes[3] = [record(3, 13, 30 + (i % 2), 500 if i % 3 else 0) for i in range(BEATS)]
    lanes[6] = [record(6, 17, 26 - (i % 3), 300 * (i + 1)) for i in range(BEATS)]
    cases.append(Crossing("read-modify-write hazards", lanes))

    # seam bins, including the three-bank columns
    bins = {}
    for col in GEOMETRY.seam_columns():
        row = 8 + (col % 6)
        bins[(row, col)] = 150 + 11 * col
    cases.append(from_bins("seam bins", bins, rng))
    cases.append(from_bins("three-bank columns", {(9, 12): 5000, (10, 16): 4000, (11, 27): 3000,
                                                  (12, 16): 1200}))

    # rows 18 and 19 of the lower tiles are never swept
    lanes = [[] for _ in range(MODULES)]
    for lane in range(4, 8):
        r0, c0 = GEOMETRY.tile_origin(lane)
        lanes[lane] = [record(lane, r0 + 10, c0 + 2, 9000), record(lane, r0 + 11, c0 + 5, 9000),
                       record(lane, r0 + 9, c0 + 3, 200)]
    cases.append(Crossing("rows beyond the grid", lanes))

    # grid border
    cases.append(from_bins("border", {(2, 1): 700, (17, 34): 800, (2, 34): 900, (17, 5): 600,
                                      (3, 1): 700}))

    # threshold
    threshold = max(t_seed, 1)
    cases.append(from_bins("threshold", {(3, 3): threshold, (3, 8): threshold - 1,
                                         (9, 14): threshold + 1, (15, 30): 1}))

    cases.append(Crossing("empty", [[] for _ in range(MODULES)]))
    return cases


def ranking_grid(rng, name, coarse_values, presence):
    """Six isolated peaks in every row pair, with sums drawn from a few values.

    Equal sums between the list and a new row pair, full lists and keys pushed
    past the sixteenth place come up on most crossings.
    """
    bins = {}
    for pair in range(GRID_ROWS // 2):
        for col in range(1 + 3 * (pair % 2), GRID_COLS, 6):
            if rng.random() < presence:
                row = 2 * pair + int(rng.integers(2))
                bins[(row, col)] = 8 * int(rng.choice(coarse_values))
    return from_bins(name, bins, rng)


def spaced_peaks(rng, name, pairs, peaks, low, high):
    """Isolated peaks in the listed row pairs, so every peak is a maximum whose sum is its coarse value.

    Peaks of a row pair are four columns apart, and those of neighbouring row
    pairs two columns off, so no two peaks touch. The full value is drawn
    within the coarse step, so the seed-bin energies differ from crossing to
    crossing.
    """
    bins = {}
    for pair in pairs:
        first = 6 if pair % 2 else 8
        count = peaks if isinstance(peaks, int) else peaks[pair]
        for i in range(count):
            row = 2 * pair + int(rng.integers(2))
            bins[(row, first + 4 * i)] = 8 * int(rng.integers(low, high)) + int(rng.integers(8))
    return from_bins(name, bins, rng)


def engine_sequences(rng):
    """Back-to-back crossings that load both ranking engines in turn.

    Crossings n and n + 2 always share an engine. A full list ranks 48
    candidates and reads the payload in every clock of its final. A sparse
    crossing after a full one on the same engine has seeds below every
    candidate the full one left unranked. The sixteenth seed from row pair 1
    is read in the last clock before the same engine's next crossing writes
    its runs.
    """
    rows = range(1, GRID_ROWS // 2)
    crossings = []
    for _ in range(3):
        crossings.append(spaced_peaks(rng, "full list", rows, 6, 2000, 4000))
        crossings.append(spaced_peaks(rng, "seeds after a full list", (2, 5, 8), 2, 100, 3000))
        crossings.append(spaced_peaks(rng, "full list after seeds", rows, 6, 100, 4000))
        crossings.append(spaced_peaks(rng, "full list after a full list", rows, 6, 1000, 2000))
    for _ in range(3):
        crossings.append(spaced_peaks(rng, "full list", rows, 6, 2000, 4000))
        crossings.append(spaced_peaks(rng, "full list", rows, 6, 1000, 4000))
        crossings.append(spaced_peaks(rng, "sparse after a full list", (1, 4, 8), 1, 20, 200))
        crossings.append(spaced_peaks(rng, "sparse after a full list", (3, 6), 1, 20, 200))
    for _ in range(3):
        counts = {pair: 2 for pair in rows}
        last = spaced_peaks(rng, "sixteenth seed from row pair 1", range(2, 9), counts, 1000, 4000)
        low = spaced_peaks(rng, "", (1,), 2, 20, 900)
        last.records = [a + b for a, b in zip(last.records, low.records)]
        crossings.append(last)
        crossings.append(spaced_peaks(rng, "full list", rows, 6, 20, 4000))
        crossings.append(spaced_peaks(rng, "row pair 1 rewritten", rows, 6, 20, 4000))
    return crossings


# Seed threshold writes

LATENCY = 50
SEEDING_CLOCK = 16


def threshold_crossings(rng, low, high):
    """Crossings whose seeds differ between the two thresholds, most with maxima in every row pair."""
    rows = range(1, GRID_ROWS // 2)
    low_coarse = max(low >> 3, 1)
    high_coarse = high >> 3
    bottom = max(-(-low // 8), 1)
    top = min(high_coarse, (ENERGY_MAX >> 3) - 1)
    crossings = []
    for _ in range(6):
        counts = {pair: int(rng.integers(1, 7)) for pair in rows}
        crossings.append(spaced_peaks(rng, "maxima between the thresholds", rows, counts,
                                      bottom, top))
        crossings.append(spaced_peaks(rng, "full list between the thresholds", rows, 6,
                                      bottom, min(top, 4096)))
        crossings.append(spaced_peaks(rng, "maxima on both sides", rows, 3, max(low_coarse // 2, 1),
                                      min(2 * high_coarse, 4095) + 1))
        crossings.append(spaced_peaks(rng, "few maxima on both sides", rows, 1, max(low_coarse - 2, 1),
                                      min(high_coarse + 3, 4095) + 1))

    # coarse bins one step either side of each threshold, in every row pair
    edges = [value for value in (low_coarse - 1, low_coarse, high_coarse - 1, high_coarse)
             if 1 <= value <= 4095]
    for _ in range(4):
        bins = {}
        for pair in rows:
            for i, value in enumerate(edges):
                bins[(2 * pair + int(rng.integers(2)), (6 if pair % 2 else 8) + 4 * i)] = 8 * value
        crossings.append(from_bins("coarse bins at the thresholds", bins, rng))

    crossings += model_crossings(rng, 8, ["busy", "ordinary"])
    crossings += [ranking_grid(rng, "ranking grid", list(range(low_coarse, low_coarse + 60)), 1.0)
                  for _ in range(4)]
    crossings.append(Crossing("empty", [[] for _ in range(MODULES)]))
    return crossings


def threshold_writes(crossings, values):
    """Toggle the threshold once in most crossings, at a beat that walks through all twelve.

    Some crossings get a second write one or three clocks later, so a value
    can last a single clock, and every seventh crossing gets none.
    """
    value = values[0]
    for n, crossing in enumerate(crossings):
        if n % 7 == 6:
            continue
        beats = [(5 * n) % BEATS]
        if n % 4 == 1 and beats[0] < BEATS - 1:
            beats.append(beats[0] + 1)
        elif n % 4 == 3 and beats[0] < BEATS - 3:
            beats.append(beats[0] + 3)
        for beat in beats:
            value = values[1] if value == values[0] else values[0]
            crossing.writes.append((beat, value))


def threshold_schedule(crossings, initial):
    """First clock of each crossing, the value ruling it and the offsets of its threshold changes."""
    clock = 0
    starts = []
    changes = []
    value = initial
    for crossing in crossings:
        clock += crossing.gap + crossing.reset
        starts.append(clock)
        for beat, new in crossing.writes:
            if new != value:
                changes.append((clock + beat, new))
            value = new
        clock += BEATS

    ruling = []
    offsets = []
    for start in starts:
        value = initial
        for when, new in changes:
            if when <= start + SEEDING_CLOCK:
                value = new
        ruling.append(value)
        offsets.append({when - start for when, _ in changes if 0 <= when - start < LATENCY})
    return ruling, offsets


def seeds_of(crossing, t_seed):
    return partition.find_seeds(partition.histogram(crossing.records, GEOMETRY), t_seed)


def check_threshold_suite(crossings, values):
    """Coverage of the write offsets, so a schedule change that loses them fails here."""
    ruling, offsets = threshold_schedule(crossings, values[0])
    differ = [seeds_of(c, values[0]) != seeds_of(c, values[1]) for c in crossings]
    missing = [d for d in range(LATENCY)
               if not any(d in offsets[n] and differ[n] for n in range(len(crossings)))]
    if missing:
        raise SystemExit(f"threshold suite: no crossing with distinct seeds has a write at offsets {missing}")
    window = sum(1 for n in range(len(crossings)) if differ[n]
                 and offsets[n] & set(range(SEEDING_CLOCK + 1, SEEDING_CLOCK + GRID_ROWS // 2)))
    for value in values:
        if not any(differ[n] and ruling[n] == value for n in range(len(crossings))):
            raise SystemExit(f"threshold suite: no crossing with distinct seeds is ruled by {value}")
    return (f"{sum(differ)} of {len(crossings)} crossings seed differently with {values[0]} and {values[1]}, "
            f"{window} of them see a write while row pairs 1 to 8 reach the seeder")


def random_records(rng, name, density):
    """Uniform records in every tile; dense crossings crowd a small region."""
    lanes = []
    for lane in range(MODULES):
        r0, c0 = GEOMETRY.tile_origin(lane)
        rows = TILE_ROWS if r0 + TILE_ROWS <= GRID_ROWS else GRID_ROWS - r0
        height, width = (rows, TILE_COLS) if density == "sparse" else (4, 3)
        top = int(rng.integers(0, rows - height + 1))
        left = int(rng.integers(0, TILE_COLS - width + 1))
        records = []
        for _ in range(BEATS):
            energy = int(np.exp(rng.uniform(0, np.log(ENERGY_MAX)))) if rng.random() > 0.1 else 0
            row = r0 + top + int(rng.integers(0, height))
            col = c0 + left + int(rng.integers(0, width))
            records.append(record(lane, row, col, energy))
        lanes.append(records)
    return Crossing(name, lanes)


def model_crossings(rng, count, kinds):
    crossings = []
    source = generator.CrossingGenerator(int(rng.integers(1 << 31)))
    cal = generator.default_calibration_table()
    geo = geometry.default_geometry_table()
    for n in range(count):
        kind = kinds[n % len(kinds)]
        crossing = source.crossing(kind)
        valid = [True] * MODULES
        if n % 7 == 3:
            valid[int(rng.integers(MODULES))] = False
        _, result = partition.run_crossing(crossing.codes, valid, cal, geo, generator.DEFAULT_T_SEED)
        crossings.append(Crossing(f"model {kind}", result.records))
    return crossings


def expect_line(keyword, seeds, count, overflow, cap):
    packed = [pack_seed(seed) for seed in seeds] + [0] * (SLOTS - len(seeds))
    return f"{keyword} {count:x} {int(overflow)} {int(cap)} " + " ".join(f"{value:013x}" for value in packed)


def write_vectors(path, crossings, t_seed, rng, alternative=None):
    lines = ["# Generated by tb/histogram/gen_vectors.py, do not edit", f"threshold {t_seed:05x}"]
    tag = int(rng.integers(1 << 40))
    for n, crossing in enumerate(crossings):
        seeds, count, overflow, cap = seeds_of(crossing, t_seed)
        valid = int(rng.integers(256))
        header = pack_crossing(tag + n, (tag + 3 * n) & 0xFFFF, n & 1)
        lines.append(f"crossing {n} {crossing.gap} {crossing.reset} {header:016x} {valid:02x}")
        lines += [f"write {beat} {value:05x}" for beat, value in crossing.writes]
        lanes = [pad(lane) for lane in crossing.records]
        for beat in range(BEATS):
            lines.append("beat " + " ".join(f"{pack_record(lanes[m][beat]):014x}" for m in range(MODULES)))
        lines.append(expect_line("expect", seeds, count, overflow, cap))
        comment = f"# {crossing.name}: {count} seeds, overflow {int(overflow)}, cap {int(cap)}"
        if alternative is not None:
            seeds, count, overflow, cap = seeds_of(crossing, alternative)
            lines.append(expect_line(f"alternative {alternative:05x}", seeds, count, overflow, cap))
            comment += f", and with threshold {alternative} {count} seeds, overflow {int(overflow)}, cap {int(cap)}"
        lines.append(comment)
    lines.append("end")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="vector file to write")
    parser.add_argument("--suite", choices=["main", "low", "high", "gaps", "threshold"], default="main")
    parser.add_argument("--thresholds", default="100,60000",
                        help="the two seed thresholds that the threshold suite writes in turn")
    parser.add_argument("--crossings", type=int, default=200, help="model crossings")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    rng = np.random.default_rng(args.seed)
    if args.suite == "threshold":
        values = [int(value) for value in args.thresholds.split(",")]
        crossings = threshold_crossings(rng, min(values), max(values))
        crossings += threshold_crossings(rng, min(values), max(values))

        # the second half with idle gaps between some crossings
        half = len(crossings) // 2
        for n, crossing in enumerate(crossings[half:]):
            crossing.gap = int(rng.integers(1, 15)) if n % 3 == 0 else 0
        threshold_writes(crossings, values)
        summary = check_threshold_suite(crossings, values)
        write_vectors(args.out, crossings, values[0], rng, alternative=values[1])
        print(f"{args.out}: {len(crossings)} crossings, thresholds {values[0]} and {values[1]}, {summary}")
        return 0

    if args.suite == "main":
        t_seed = generator.DEFAULT_T_SEED
        crossings = directed(rng, t_seed)
        crossings += model_crossings(rng, args.crossings, ["ordinary", "busy", "seams"])
        crossings += [random_records(rng, "random dense", "dense") for _ in range(40)]
        crossings += [random_records(rng, "random sparse", "sparse") for _ in range(20)]
        low = max(t_seed >> 3, 1)
        for values, presence in (([low + 40], 1.0), ([low + 40, low + 41], 0.9),
                                 ([low + 40, low + 41, low + 43], 0.7), ([low, low + 1], 0.4),
                                 (list(range(low, low + 60)), 1.0), (list(range(low, low + 8)), 0.8)):
            crossings += [ranking_grid(rng, "ranking grid", values, presence) for _ in range(8)]
        crossings += engine_sequences(rng)
        crossings += directed(rng, t_seed)
    elif args.suite == "low":
        t_seed = 0
        crossings = directed(rng, t_seed) + [random_records(rng, "random dense", "dense")
                                             for _ in range(40)]
    elif args.suite == "high":
        t_seed = 3000
        crossings = directed(rng, t_seed) + model_crossings(rng, 40, ["busy"])
        crossings += [random_records(rng, "random dense", "dense") for _ in range(40)]
    else:
        t_seed = 400
        crossings = directed(rng, t_seed) + model_crossings(rng, 40, ["busy", "seams"])
        crossings += [random_records(rng, "random dense", "dense") for _ in range(30)]
        for n, crossing in enumerate(crossings):
            crossing.gap = int(rng.integers(0, 30)) if n % 3 == 0 else 0
            if n in (10, 37, 60):
                crossing.reset = int(rng.integers(1, 5))
    write_vectors(args.out, crossings, t_seed, rng)
    print(f"{args.out}: {len(crossings)} crossings, threshold {t_seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
