"""Efficiency and energy resolution of the partition against the float clustering."""

import math
import time
from collections import Counter
from dataclasses import dataclass, field

import numpy as np

from .floatref import cluster_energies, float_energies
from .generator import (DEFAULT_T_SEED, KINDS, LSB_GEV, CrossingGenerator, default_calibration_table,
                        default_gain_map, shower_deposits)
from .geometry import GRID_COLS, PITCH_CM, default_geometry, default_geometry_table
from .partition import SLOTS
from .trials import MODEL, local_maxima, run_crossing, shared_records

MATCH_CM = PITCH_CM
CORE_FRACTION = 0.6827
EFFICIENCY_BAR = 0.97
RESOLUTION_BAR = 1.05
ISOLATED_MIN_LSB = 500


def effective_rms(values, fraction=CORE_FRACTION):
    """Half-width of the smallest interval that holds the given fraction."""
    values = np.sort(np.asarray(values, dtype=float))
    if values.size < 2:
        return float("nan")
    count = max(2, int(math.ceil(fraction * values.size)))
    widths = values[count - 1:] - values[:values.size - count + 1]
    return float(widths.min() / 2)


def greedy_match(references, candidates, max_distance=MATCH_CM):
    """One-to-one: each reference, most energetic first, takes its nearest free candidate."""
    taken = set()
    pairs = {}
    for i in sorted(range(len(references)), key=lambda i: -references[i][2]):
        best, best_distance = None, max_distance
        rx, ry = references[i][0], references[i][1]
        for j, (cx, cy, _) in enumerate(candidates):
            if j in taken:
                continue
            distance = math.hypot(cx - rx, cy - ry)
            if distance <= best_distance:
                best, best_distance = j, distance
        if best is not None:
            taken.add(best)
            pairs[i] = best
    return pairs


def fixed_points(result):
    return [(c["x"] / 32.0, c["y"] / 32.0, c["energy"]) for c in result.clusters if c["valid"]]


def float_points(result):
    return [(c["x"], c["y"], c["energy"]) for c in result.clusters]


def shower_points(crossing):
    return [(s.x, s.y, s.true_energy) for s in crossing.showers]


def miss_reason(float_cluster, fixed, t_seed, geometry, rule=MODEL):
    """Best guess at why the partition lost a float cluster."""
    row, col = float_cluster["seed_row"], float_cluster["seed_col"]
    mask, _ = local_maxima(rule, fixed.histogram, t_seed)
    taken = {(m.row, m.col) for m in fixed.maxima}
    kept = {(s.row, s.col) for s in fixed.seeds}
    rows, cols = geometry.bins[..., 0], geometry.bins[..., 1]
    near = (np.abs(rows - row) <= 1) & (np.abs(cols - col) <= 1)
    sorted_out = np.zeros_like(near)
    for m in range(8):
        sorted_out[m] = fixed.energies[m] > 0
        sorted_out[m, [index for index, _ in fixed.kept[m]]] = False

    if mask[row, col]:
        if (row, col) in kept:
            reasons = ["position"]
        elif (row, col) in taken:
            reasons = ["rank"]
        else:
            reasons = ["row-pair cap"]
    elif np.any(sorted_out & (rows == row) & (cols == col)):
        reasons = ["module sort, seed bin"]
    elif np.any(sorted_out & near):
        reasons = ["module sort, window"]
    elif fixed.histogram[row, col] < max(t_seed, 1):
        reasons = ["below seed threshold"]
    else:
        reasons = ["not a maximum"]
    if len({m for m in range(8) if np.any(near[m])}) > 1:
        reasons.append("seam")
    return ", ".join(reasons)


def isolated(showers, i, distance=3 * PITCH_CM):
    x, y, _ = showers[i]
    return all(math.hypot(x - s[0], y - s[1]) > distance for j, s in enumerate(showers) if j != i)


@dataclass
class Summary:
    crossings: int = 0
    kinds: Counter = field(default_factory=Counter)
    showers: int = 0
    busy_crossings: int = 0
    overflow_crossings: int = 0
    cap_crossings: int = 0
    counted: int = 0
    found: int = 0
    misses: list = field(default_factory=list)
    ratios_fixed: list = field(default_factory=list)
    ratios_float: list = field(default_factory=list)
    ratios_uncompressed: list = field(default_factory=list)
    ratios_common: list = field(default_factory=list)
    ratios_isolated: list = field(default_factory=list)
    shared_records: int = 0
    shared_one_saturated: int = 0
    shared_two_saturated: int = 0
    seed_bin_max: int = 0
    seconds: float = 0.0
    parts: dict = field(default_factory=dict)

    @property
    def efficiency(self):
        return self.found / self.counted if self.counted else float("nan")

    def resolution(self):
        return {name: effective_rms(getattr(self, "ratios_" + name))
                for name in ("fixed", "float", "uncompressed")}


def evaluate(crossings, seed, t_seed=DEFAULT_T_SEED, mix=None, progress=None, rule=MODEL):
    """Figures over the whole mix, with one Summary per crossing kind in its parts."""
    geometry = default_geometry()
    gains = default_gain_map()
    cal = default_calibration_table()
    geo = default_geometry_table()
    thresholds = cal & 0xFF
    generator = CrossingGenerator(seed, mix, gains)
    total = Summary(parts={kind: Summary() for kind in KINDS})
    start = time.time()

    for n in range(crossings):
        crossing = generator.crossing()
        words, fixed = run_crossing(rule, crossing.codes, [1] * 8, cal, geo, t_seed, bx=n & 0xFFFF)
        shared = shared_records(rule, fixed)
        seed_bin_max = max((int(fixed.histogram[s.row, s.col]) for s in fixed.seeds), default=0)
        for summary in (total, total.parts[crossing.kind]):
            summary.crossings += 1
            summary.kinds[crossing.kind] += 1
            summary.showers += len(crossing.showers)
            summary.busy_crossings += len(crossing.showers) > SLOTS
            summary.overflow_crossings += fixed.overflow
            summary.cap_crossings += fixed.cap
            summary.shared_records += shared[0]
            summary.shared_one_saturated += shared[1]
            summary.shared_two_saturated += shared[2]
            summary.seed_bin_max = max(summary.seed_bin_max, seed_bin_max)
        part = total.parts[crossing.kind]

        reference = cluster_energies(float_energies(crossing.codes, [1] * 8, gains, thresholds),
                                     t_seed, geometry)

        # efficiency against the sixteen most energetic float clusters
        float_clusters = sorted(reference.clusters, key=lambda c: -c["energy"])[:SLOTS]
        fixed_found = fixed_points(fixed)
        pairs = greedy_match([(c["x"], c["y"], c["energy"]) for c in float_clusters], fixed_found)
        for summary in (total, part):
            summary.counted += len(float_clusters)
            summary.found += len(pairs)
        for i, cluster in enumerate(float_clusters):
            if i not in pairs:
                miss = (n, crossing.kind, cluster["x"], cluster["y"], cluster["energy"] * LSB_GEV,
                        miss_reason(cluster, fixed, t_seed, geometry, rule))
                total.misses.append(miss)
                part.misses.append(miss)

        # resolution against true shower energies
        showers = shower_points(crossing)
        fixed_pairs = greedy_match(showers, fixed_found)
        float_found = float_points(reference)
        float_pairs = greedy_match(showers, float_found)
        for summary in (total, part):
            for i, j in fixed_pairs.items():
                summary.ratios_fixed.append(fixed_found[j][2] / showers[i][2])
            for i, j in float_pairs.items():
                summary.ratios_float.append(float_found[j][2] / showers[i][2])
                if i in fixed_pairs:
                    pair = (fixed_found[fixed_pairs[i]][2] / showers[i][2], float_found[j][2] / showers[i][2])
                    summary.ratios_common.append(pair)
                    if showers[i][2] >= ISOLATED_MIN_LSB and isolated(showers, i):
                        summary.ratios_isolated.append(pair)

        # float clustering of the energies before compression, for information
        before = np.where(crossing.cells < thresholds, 0.0, crossing.cells)
        uncompressed = float_points(cluster_energies(before, t_seed, geometry))
        for i, j in greedy_match(showers, uncompressed).items():
            for summary in (total, part):
                summary.ratios_uncompressed.append(uncompressed[j][2] / showers[i][2])

        if progress and (n + 1) % progress == 0:
            print(f"  {n + 1} crossings, {time.time() - start:.0f} s", flush=True)

    total.seconds = time.time() - start
    return total


# Directed seed-ranking case

RANKING_LARGE = (14.0, 18.0, 3000.0)
RANKING_SMALL = (15.0, 23.0, 1200.0)
RANKING_FILLER_LSB = 2000.0
RANKING_SPOTS = 20000


@dataclass
class RankingCase:
    crossing: object
    result: object
    words: list
    large_bin: tuple
    small_bin: tuple
    kept_by_sum: bool
    kept_by_seed_bin: bool
    small_kept_by_sum: bool


def _filler_positions(occupied, count, geometry, rng):
    """Bin centres that keep most of a shower in the seed bin, apart, four per row pair."""
    per_pair = Counter(row // 2 for row, _ in occupied)
    chosen = []
    for row in range(2, 16):
        for col in range(2, 34):
            if len(chosen) == count:
                return chosen
            if per_pair[row // 2] >= 4:
                continue
            if any(max(abs(row - r), abs(col - c)) < 3 for r, c in occupied + chosen):
                continue
            alone = shower_deposits(rng, [(2.0 * col + 1.0, 2.0 * row + 1.0, 1000.0)], RANKING_SPOTS)[0]
            found = cluster_energies(alone, 1, geometry).clusters
            if not found or (found[0]["seed_row"], found[0]["seed_col"]) != (row, col):
                continue
            top = found[0]
            if top["seed_energy"] < 500 or top["seed_sum"] < 850:
                continue
            chosen.append((row, col))
            per_pair[row // 2] += 1
    raise RuntimeError("no room for the filler showers")


def ranking_case(t_seed=DEFAULT_T_SEED, seed=7, rule=MODEL):
    """Seventeen showers: a large one on a bin corner next to a smaller one on a bin centre.

    Fifteen fillers have more seed-bin energy than the large shower and a smaller
    3x3 sum, so ranking by the seed bin drops the large shower and ranking by the
    3x3 sum keeps it.
    """
    geometry = default_geometry()
    large_bin = (int(RANKING_LARGE[1] // 2) , int(RANKING_LARGE[0] // 2) - 1)
    small_bin = (int(RANKING_SMALL[1] // 2), int(RANKING_SMALL[0] // 2))
    fillers = _filler_positions([large_bin, small_bin], 15, geometry, np.random.default_rng(seed))
    showers = [RANKING_LARGE, RANKING_SMALL]
    showers += [(2.0 * col + 1.0, 2.0 * row + 1.0, RANKING_FILLER_LSB) for row, col in fillers]

    generator = CrossingGenerator(seed)
    crossing = generator.crossing("busy", showers, with_noise=False, spots=RANKING_SPOTS)
    words, result = run_crossing(rule, crossing.codes, [1] * 8, default_calibration_table(),
                                 default_geometry_table(), t_seed)

    by_sum = {(s.row, s.col) for s in result.seeds}
    by_seed_bin = sorted(result.maxima, key=lambda m: (-m.energy, GRID_COLS * m.row + m.col))[:SLOTS]
    by_seed_bin = {(m.row, m.col) for m in by_seed_bin}
    large = min(result.maxima, key=lambda m: math.hypot(2 * m.col + 1 - RANKING_LARGE[0],
                                                        2 * m.row + 1 - RANKING_LARGE[1]))
    large_bin = (large.row, large.col)
    return RankingCase(crossing, result, words, large_bin, small_bin, large_bin in by_sum,
                       large_bin in by_seed_bin, small_bin in by_sum)
