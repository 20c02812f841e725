import numpy as np
import pytest

import reference as ref
from tpgmodel import partition, trials
from tpgmodel.figures import missed_bars
from tpgmodel.generator import CrossingGenerator, default_calibration_table
from tpgmodel.geometry import default_geometry_table
from tpgmodel.metrics import Summary, evaluate
from tpgmodel.partition import Record, Seed

TRIALS = [name for name in trials.RULES if name != "model"]

# Trial rules against the model and the reference

def test_model_rule_is_the_model():
    assert trials.RULES["model"] is trials.MODEL
    assert (trials.MODEL.shift, trials.MODEL.saturation) == (partition.COARSE_SHIFT, partition.COARSE_MAX)
    assert not trials.MODEL.coarse_seed_energy


def test_rule_copy_matches_the_model():
    # same parameters as the model, but through the copied seeding
    copy = trials.Rule("copy", partition.COARSE_SHIFT, partition.COARSE_MAX, False)
    generator = CrossingGenerator(5, {"busy": 0.5, "seams": 0.5})
    cal, geo = default_calibration_table(), default_geometry_table()
    for n in range(12):
        crossing = generator.crossing()
        words, _ = partition.run_crossing(crossing.codes, [1] * 8, cal, geo, 100, bx=n)
        assert trials.run_crossing(copy, crossing.codes, [1] * 8, cal, geo, 100, bx=n)[0] == words, n


@pytest.mark.parametrize("name", TRIALS)
@pytest.mark.parametrize("top", [2000, 40000, 262143])
def test_trial_seeds_match_reference(rng, name, top):
    rule = trials.RULES[name]
    for _ in range(20):
        H = rng.integers(0, top, (18, 36)) * (rng.random((18, 36)) < 0.3)
        for t_seed in (0, 100, 3000):
            seeds, overflow, cap, _ = trials.find_seeds(rule, H, t_seed)
            want = ref.find_seeds(H, t_seed, shift=rule.shift, top=rule.saturation,
                                  threshold_shift=rule.shift, coarse_energy=True)
            assert ([tuple(seed) for seed in seeds], overflow, cap) == want


def test_coarse_ten_threshold_and_saturation():
    rule = trials.RULES["coarse-10"]
    H = np.zeros((18, 36), dtype=np.int64)
    H[5, 10], H[5, 11] = 40000, 32736
    seeds, *_ = trials.find_seeds(rule, H, 0)
    assert [tuple(seed) for seed in seeds] == [(5, 10, 1023, 2046)]
    assert trials.find_seeds(rule, H, 32767)[0]
    assert not trials.find_seeds(rule, H, 32768)[0]

# Shared records

@pytest.mark.parametrize("first, second, counts", [
    (800, 900, (1, 0, 0)), (32760, 900, (1, 1, 0)), (40000, 32760, (1, 0, 1))])
def test_shared_record_counts(first, second, counts):
    histogram = np.zeros((18, 36), dtype=np.int64)
    histogram[5, 10], histogram[5, 12] = first, second
    seeds = [Seed(5, 10, first, 0), Seed(5, 12, second, 0)]
    records = [[Record(0, 0, 50, 5, 11, 0, 0), Record(0, 1, 50, 5, 9, 0, 0), Record(0, 2, 0, 5, 11, 0, 0)]]
    result = partition.CrossingResult(0, 0, [True] * 8, None, None, [], records, 0, histogram,
                                      seeds, seeds, False, False, [])
    assert trials.shared_records(trials.MODEL, result) == counts

# Figures per part of the mix

def test_parts_add_up_to_the_whole():
    summary = evaluate(30, 3)
    parts = summary.parts.values()
    for name in ("crossings", "showers", "counted", "found", "shared_records"):
        assert sum(getattr(part, name) for part in parts) == getattr(summary, name), name
    assert sorted(summary.misses) == sorted(miss for part in parts for miss in part.misses)
    assert sum(len(part.ratios_fixed) for part in parts) == len(summary.ratios_fixed)


def scope(counted, found, fixed, float_):
    summary = Summary(crossings=1, counted=counted, found=found)
    summary.ratios_fixed = list(np.linspace(1 - fixed, 1 + fixed, 101))
    summary.ratios_float = list(np.linspace(1 - float_, 1 + float_, 101))
    return summary


def whole(**parts):
    summary = scope(1000, 990, 0.10, 0.10)
    summary.parts = {kind: Summary() for kind in ("ordinary", "busy", "seams")}
    summary.parts.update(parts)
    return summary


def test_bars_met():
    assert missed_bars(whole(ordinary=scope(100, 99, 0.1, 0.1), busy=scope(100, 97, 0.104, 0.1))) == []


def test_part_below_a_bar_is_listed():
    missed = missed_bars(whole(ordinary=scope(100, 99, 0.1, 0.1), busy=scope(100, 96, 0.11, 0.1)))
    assert [line.split(":")[0] for line in missed] == ["busy", "busy"]
    assert "efficiency 96.00%" in missed[0] and "resolution ratio 1.100" in missed[1]


def test_part_without_clusters_is_listed():
    missed = missed_bars(whole(seams=Summary(crossings=3)))
    assert [line.split(":")[0] for line in missed] == ["seams", "seams"]
