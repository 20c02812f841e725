"""Seeding and sharing rules of the area re-plan, run beside the model's own."""

from dataclasses import dataclass

import numpy as np

from . import partition
from .geometry import GRID_COLS, GRID_ROWS, MODULES, default_geometry
from .partition import (CELLS, CrossingResult, MAXIMA_PER_ROW_PAIR, SLOTS, SUM_MASK, Seed, calibrate,
                        cluster_word, clusters, header_word, histogram, sort_module, stitch,
                        valid_list)


@dataclass(frozen=True)
class Rule:
    name: str
    shift: int
    saturation: int
    coarse_seed_energy: bool

    def coarse(self, histogram_values):
        return np.minimum(np.asarray(histogram_values, dtype=np.int64) >> self.shift, self.saturation)


MODEL = Rule("model", partition.COARSE_SHIFT, partition.COARSE_MAX, False)
RULES = {rule.name: rule for rule in (
    MODEL,
    Rule("seed-bin", 3, 4095, True),
    Rule("coarse-10", 5, 1023, True),
)}


# Seeding under a rule

def local_maxima(rule, histogram_values, t_seed):
    if rule is MODEL:
        return partition.local_maxima(histogram_values, t_seed)
    h = rule.coarse(histogram_values)
    padded = np.zeros((GRID_ROWS + 2, GRID_COLS + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = h

    def neighbour(dr, dc):
        return padded[1 + dr:1 + dr + GRID_ROWS, 1 + dc:1 + dc + GRID_COLS]

    mask = h >= max(int(t_seed) >> rule.shift, 1)
    for dc in (-1, 0, 1):
        mask &= h > neighbour(-1, dc)
        mask &= h >= neighbour(1, dc)
    mask &= h > neighbour(0, -1)
    mask &= h >= neighbour(0, 1)

    sums = np.zeros_like(h)
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            sums += neighbour(dr, dc)
    return mask, sums & SUM_MASK


def find_seeds(rule, histogram_values, t_seed):
    """(ranked seeds, overflow, cap, taken) as partition._find_seeds, seeds carrying the rule's energy."""
    h = np.asarray(histogram_values, dtype=np.int64)
    mask, sums = local_maxima(rule, h, t_seed)
    carried = rule.coarse(h) if rule.coarse_seed_energy else h

    taken = []
    cap = False
    for pair in range(GRID_ROWS // 2):
        found = []
        for col in range(GRID_COLS):
            for row in (2 * pair, 2 * pair + 1):
                if mask[row, col]:
                    found.append(Seed(row, col, int(carried[row, col]), int(sums[row, col])))
        if len(found) > MAXIMA_PER_ROW_PAIR:
            cap = True
        taken.extend(found[:MAXIMA_PER_ROW_PAIR])

    order = sorted(range(len(taken)), key=lambda index: (-taken[index].sum, index))
    ranked = [taken[index] for index in order]
    return ranked[:SLOTS], len(taken) > SLOTS, cap, taken


def run_crossing(rule, codes, valid, cal_table, geo_table, t_seed, bx=0, version=0, geometry=None):
    """partition.run_crossing with the rule's seeding and sharing."""
    if rule is MODEL:
        return partition.run_crossing(codes, valid, cal_table, geo_table, t_seed, bx, version, geometry)
    geometry = default_geometry() if geometry is None else geometry
    valid = valid_list(valid)
    codes = np.array(codes, dtype=np.int64).reshape(MODULES, CELLS)
    codes[~np.array(valid)] = 0
    cal = partition._select_version(cal_table, version)
    geo = partition._select_version(geo_table, version)

    energies = calibrate(codes, cal)
    kept = [sort_module(energies[m]) for m in range(MODULES)]
    records = [stitch(m, kept[m], geo, geometry) for m in range(MODULES)]
    dropped = sum(record.dropped for lane in records for record in lane)
    h = histogram(records, geometry)
    seeds, overflow, cap, taken = find_seeds(rule, h, t_seed)
    slots = clusters(records, seeds)

    valid_mask = sum(1 << m for m in range(MODULES) if valid[m])
    words = [header_word(bx, len(seeds), overflow, cap, valid_mask, False, version)]
    words += [cluster_word(slot) for slot in slots]
    result = CrossingResult(bx, version, valid, codes, energies, kept, records, dropped, h,
                            taken, seeds, overflow, cap, slots, words)
    return words, result


# Shared records

def shared_records(rule, result):
    """(shared records, those with one saturated claimant, those with two or more) of one crossing.

    A claimant is saturated when the coarse value of its seed bin sits at the
    rule's saturation, whatever energy the seed carries.
    """
    coarse = rule.coarse(result.histogram)
    claims = {}
    for slot, seed in enumerate(result.seeds):
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                claims.setdefault((seed.row + dr, seed.col + dc), []).append(slot)

    shared = one = several = 0
    for lane in result.records:
        for record in lane:
            claimants = claims.get((record.row, record.col), [])
            if record.energy == 0 or len(claimants) < 2:
                continue
            shared += 1
            saturated = sum(int(coarse[result.seeds[slot].row, result.seeds[slot].col]) >= rule.saturation
                            for slot in claimants)
            one += saturated == 1
            several += saturated >= 2
    return shared, one, several
