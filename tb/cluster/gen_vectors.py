#!/usr/bin/env python3
"""Crossings for the cluster unit testbench, with the model's cluster words."""

import argparse
import pathlib
import sys

import numpy as np

from tpgmodel import generator, geometry, partition
from tpgmodel.partition import Seed

LANES = 8
KEPT = 12
SLOTS = 16


class Crossing:
    def __init__(self, name, records, seeds, overflow=False, cap=False):
        self.name = name
        self.records = records
        self.seeds = list(seeds)
        self.overflow = overflow
        self.cap = cap
        self.words = [partition.cluster_word(c) for c in partition.clusters(records, self.seeds)]


def records_from_energies(energies, table):
    """Sort each lane and stitch its twelve kept cells, as the front of the core does."""
    return [partition.stitch(m, partition.sort_module(energies[m]), table) for m in range(LANES)]


def cells_near(geo, row, col, distance):
    rows, cols = geo.table_bins()
    return [(m, c) for m in range(LANES) for c in range(48)
            if abs(int(rows[m, c]) - row) <= distance and abs(int(cols[m, c]) - col) <= distance]


def claimants(crossing):
    for lane in crossing.records:
        for record in lane:
            if record.energy != 0:
                yield [s for s in crossing.seeds
                       if abs(s.row - record.row) <= 1 and abs(s.col - record.col) <= 1]


def claimant_counts(crossing):
    return [len(seeds) for seeds in claimants(crossing)]


def weight_shifts(crossing):
    """Position p of the leading one of W for every shared record."""
    return [sum(s.energy for s in seeds).bit_length() - 1 for seeds in claimants(crossing) if len(seeds) > 1]


# Directed crossings

def shared_crossing(rng, geo, table, corner, energies=(200, 60000)):
    """A square of seeds two bins apart, with a record between all four, and a
    triangle below it, with a record between three."""
    r, c = corner
    seeds = [Seed(r + dr, c + dc, int(rng.integers(*energies)), 0)
             for dr, dc in ((0, 0), (0, 2), (2, 0), (2, 2), (4, 1), (4, 3))]
    energies = np.zeros((LANES, 48), dtype=np.int64)
    for m, cell in cells_near(geo, r + 2, c + 1, 4):
        energies[m, cell] = int(rng.integers(1, 40000))
    records = records_from_energies(energies, table)
    return Crossing(f"shared {corner}", records, seeds)


def worst_window_crossing(rng, geo, table, centres, order):
    """Seeds on the fullest windows, each with a lattice of seeds around it, in
    slots 7, 15 and 6, which open their windows last. The order of the window's
    records in the replay is "late" (each lane keeps brighter cells elsewhere,
    so they come last), "early" or "spread" (one window record per beat, so
    every beat adds a queue row)."""
    seeds = []
    energies = np.zeros((LANES, 48), dtype=np.int64)
    centre_seeds = []
    for r, c in centres:
        centre_seeds.append(Seed(r, c, 90000, 0))
        for dr, dc in ((-2, -2), (-2, 0), (-2, 2), (0, -2), (0, 2), (2, -2), (2, 0), (2, 2)):
            if 0 <= r + dr < 18 and 0 <= c + dc < 36:
                seeds.append(Seed(r + dr, c + dc, int(rng.integers(1000, 80000)), 0))
        window = cells_near(geo, r, c, 1)
        near = set(cells_near(geo, r, c, 3))
        lanes = sorted({m for m, _ in window})
        placed = 0
        for m in lanes:
            cells = [cell for lane, cell in window if lane == m]
            others = [cell for cell in range(48) if (m, cell) not in near]
            others = [int(cell) for cell in rng.permutation(others)[:KEPT]]
            if order == "spread":
                # brighter fillers first, so this lane's window cells follow the earlier lanes'
                for n, cell in enumerate(others[:placed]):
                    energies[m, cell] = 200000 - n
                for n, cell in enumerate(cells):
                    energies[m, cell] = 100000 - n
                for cell in others[placed:KEPT - len(cells)]:
                    energies[m, cell] = int(rng.integers(10, 50))
                placed += len(cells)
            else:
                for cell in cells:
                    energies[m, cell] = (int(rng.integers(100, 1000)) if order == "late"
                                         else int(rng.integers(100000, 200000)))
                for cell in others:
                    energies[m, cell] = int(rng.integers(2000, 5000))
    seeds = seeds[:SLOTS - len(centre_seeds)]
    for slot, seed in sorted(zip((7, 15, 6), centre_seeds)):
        seeds.insert(slot, seed)
    records = records_from_energies(energies, table)
    return Crossing(f"worst windows {centres} {order}", records, seeds[:SLOTS])


def quiet_crossing(table):
    """Sixteen seeds and no cell energy, so every slot reports zero energy and no cells."""
    seeds = [Seed(2 + 4 * i, 4 + 8 * j, 1000 + 16 * i + j, 0) for i in range(4) for j in range(4)]
    energies = np.zeros((LANES, 48), dtype=np.int64)
    return Crossing("sixteen seeds, no records", records_from_energies(energies, table), seeds)


def empty_crossing(rng, table):
    energies = rng.integers(0, 300, (LANES, 48))
    return Crossing("empty", records_from_energies(energies, table), [])


def unclaimed_crossing(rng, geo, table):
    """Seeds over cells without energy, and a record whose two shares round to zero."""
    energies = np.zeros((LANES, 48), dtype=np.int64)
    seeds = [Seed(4, 3, 500, 900), Seed(15, 33, 7, 7), Seed(0, 0, 1, 1)]
    seeds += [Seed(9, 20, 1, 1), Seed(11, 20, 1, 1)]
    for m, cell in cells_near(geo, 10, 20, 0):
        energies[m, cell] = 1
    return Crossing("unclaimed seeds", records_from_energies(energies, table), seeds)


def saturation_crossing(rng, geo, table):
    """A full window of large cells, and one shared record whose share needs 19 bits."""
    r, c = geo.worst_windows()[0]
    energies = np.zeros((LANES, 48), dtype=np.int64)
    for m, cell in cells_near(geo, r, c, 1):
        energies[m, cell] = 200000 + int(rng.integers(0, 60000))
    seeds = [Seed(r, c, 250000, 0)]
    far = [(rr, cc) for rr, cc in geo.worst_windows() if max(abs(rr - r), abs(cc - c)) > 4][0]
    shared = cells_near(geo, far[0], far[1], 0)
    for m, cell in shared:
        energies[m, cell] = partition.ENERGY_MAX
    seeds += [Seed(far[0] - 1, far[1], 131326, 0), Seed(far[0] + 1, far[1], 1, 0)]
    return Crossing("saturation", records_from_energies(energies, table), seeds)


def overfull_crossing(table):
    """Not a valid input: 36 records in one window, beyond the twelve a slot can take."""
    records = []
    for m in range(LANES):
        lane = []
        for j in range(KEPT):
            if m in (1, 4, 5):
                lane.append(partition.Record(m, j, 1000 - j, 7 + j % 2, 11 + j % 2, 700, 450))
            else:
                lane.append(partition.Record(m, j, 0, 0, 0, 0, 0))
        records.append(lane)
    return Crossing("overfull window", records, [Seed(7, 11, 5000, 0)])


# Crossings through the whole model

def model_crossing(source, rng, cal, table, kind, t_seed):
    shower = source.crossing(kind)
    valid = [True] * LANES
    if rng.random() < 0.2:
        valid[int(rng.integers(0, LANES))] = False
    _, result = partition.run_crossing(shower.codes, valid, cal, table, t_seed)
    crossing = Crossing(f"model {kind}", result.records, result.seeds, result.overflow, result.cap)
    crossing.valid = sum(1 << m for m in range(LANES) if valid[m])
    return crossing


def lattice_crossing(source, rng, cal, table, t_seed):
    """Model records with sixteen seeds two bins apart, so most records are shared."""
    shower = source.crossing("busy")
    _, result = partition.run_crossing(shower.codes, [True] * LANES, cal, table, t_seed)
    r0, c0 = int(rng.integers(2, 9)), int(rng.integers(5, 20))
    seeds = [Seed(r0 + 2 * i, c0 + 2 * j, int(rng.integers(1, 1 << int(rng.integers(1, 19)))), 0)
             for i in range(4) for j in range(4)]
    order = rng.permutation(SLOTS)
    return Crossing("lattice", result.records, [seeds[k] for k in order])


def label(crossings, rng):
    for crossing in crossings:
        crossing.tag = int(rng.integers(0, 1 << 47, dtype=np.int64))
        crossing.bx = int(rng.integers(0, 1 << 16))
        crossing.version = int(rng.integers(0, 2))
        if not hasattr(crossing, "valid"):
            crossing.valid = int(rng.integers(0, 256))
    return crossings


def build_powerup(seed):
    """The first crossings after a power-up: a quiet one first, whose words a
    leftover claim or share would spoil, then model traffic on all sixteen slots."""
    rng = np.random.default_rng(seed)
    table = geometry.default_geometry().default_geometry_table()
    cal = generator.default_calibration_table()
    source = generator.CrossingGenerator(seed + 1)
    t_seed = generator.DEFAULT_T_SEED
    crossings = [quiet_crossing(table), lattice_crossing(source, rng, cal, table, t_seed),
                 model_crossing(source, rng, cal, table, "busy", t_seed), quiet_crossing(table)]
    return label(crossings, rng)


def build(count, seed, overfull):
    rng = np.random.default_rng(seed)
    geo = geometry.default_geometry()
    table = geo.default_geometry_table()
    cal = generator.default_calibration_table()
    source = generator.CrossingGenerator(seed + 1)
    t_seed = generator.DEFAULT_T_SEED

    directed = [shared_crossing(rng, geo, table, corner) for corner in ((7, 10), (8, 20), (3, 26), (3, 12))]
    counts = set()
    for crossing in directed:
        counts |= set(claimant_counts(crossing))
    if not {2, 3, 4} <= counts:
        raise SystemExit(f"shared crossings reach only {sorted(counts)} claimants")

    # seed-bin energies near saturation, so W reaches 2^18 and 2^19
    heavy = [shared_crossing(rng, geo, table, corner, (140000, 262144)) for corner in ((7, 10), (3, 26))]
    shifts = set()
    for crossing in heavy:
        shifts |= set(weight_shifts(crossing))
    if not {18, 19} <= shifts:
        raise SystemExit(f"heavy shared crossings reach only W shifts {sorted(shifts)}")
    directed += heavy

    # two windows of twelve cells in one lane, and one of eleven over three lanes
    centres = [geo.worst_windows()[0], geo.worst_windows()[4], (7, 24)]
    for n in range(12):
        directed.append(worst_window_crossing(rng, geo, table, centres, "spread"))
    for n in range(12):
        directed.append(worst_window_crossing(rng, geo, table, centres, ("late", "early")[n % 2]))
    directed += [empty_crossing(rng, table), empty_crossing(rng, table)]
    directed += [unclaimed_crossing(rng, geo, table), saturation_crossing(rng, geo, table)]
    if overfull:
        directed.append(overfull_crossing(table))

    crossings = list(directed)
    kinds = ("ordinary", "busy", "seams")
    for n in range(count):
        if n % 5 == 4:
            crossings.append(lattice_crossing(source, rng, cal, table, t_seed))
        else:
            crossings.append(model_crossing(source, rng, cal, table, kinds[n % 3], t_seed))
    return label(crossings, rng)


def write(crossings, path):
    """Per crossing: a name comment, a header line, 16 seed lines, 96 record lines
    (beat by beat, lane 0 first) and 16 cluster words, all in hex."""
    lines = [f"// Generated by tb/cluster/gen_vectors.py, {len(crossings)} crossings"]
    for crossing in crossings:
        lines.append(f"// {crossing.name}")
        lines.append(f"{crossing.tag:x} {crossing.bx:x} {crossing.version:x} {crossing.valid:x} "
                     f"{len(crossing.seeds):x} {int(crossing.overflow):x} {int(crossing.cap):x}")
        for k in range(SLOTS):
            if k < len(crossing.seeds):
                s = crossing.seeds[k]
                lines.append(f"1 {s.row:x} {s.col:x} {s.energy:x} {s.sum & 0x3FFFFF:x}")
            else:
                lines.append("0 0 0 0 0")
        for j in range(KEPT):
            for m in range(LANES):
                r = crossing.records[m][j]
                lines.append(f"{r.energy:x} {r.row:x} {r.col:x} {r.x:x} {r.y:x}")
        lines += [f"{w:016x}" for w in crossing.words]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="vector file")
    parser.add_argument("--count", type=int, default=200, help="crossings from the model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--overfull", action="store_true",
                        help="add a crossing beyond the slot's limit, which the checks must flag")
    parser.add_argument("--powerup", action="store_true",
                        help="only the four crossings of the power-up runs")
    args = parser.parse_args(argv)
    if args.powerup:
        crossings = build_powerup(args.seed)
    else:
        crossings = build(args.count, args.seed, args.overfull)
    write(crossings, args.out)
    shared = sum(1 for c in crossings for n in claimant_counts(c) if n > 1)
    print(f"{len(crossings)} crossings, {shared} shared records, written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
