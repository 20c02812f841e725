"""Efficiency and resolution run: python3 -m tpgmodel.figures --crossings N --seed S"""

import argparse
import sys
from collections import Counter

import numpy as np

from .generator import DEFAULT_MIX, DEFAULT_T_SEED, KINDS
from .metrics import (EFFICIENCY_BAR, RESOLUTION_BAR, effective_rms, evaluate, ranking_case)
from .trials import RULES


def parse_mix(text):
    mix = {}
    for item in text.split(","):
        kind, _, weight = item.partition("=")
        if kind not in KINDS:
            raise argparse.ArgumentTypeError(f"unknown crossing kind {kind!r}")
        mix[kind] = float(weight)
    return mix


def scopes(summary):
    """(name, summary) of every part in the run, then the whole mix."""
    parts = [(kind, summary.parts[kind]) for kind in KINDS if summary.parts[kind].crossings]
    return parts + [("all", summary)]


def ratio_of(summary):
    figures = summary.resolution()
    return figures["fixed"] / figures["float"]


def missed_bars(summary):
    """One line per part, or the whole mix, below a bar; a figure that cannot be formed is a miss."""
    missed = []
    for name, scope in scopes(summary):
        efficiency = scope.efficiency
        if not efficiency >= EFFICIENCY_BAR:
            missed.append(f"{name}: efficiency {100 * efficiency:.2f}% "
                          f"({scope.found} of {scope.counted}), bar {100 * EFFICIENCY_BAR:.0f}%")
        ratio = ratio_of(scope)
        if not ratio <= RESOLUTION_BAR:
            missed.append(f"{name}: resolution ratio {ratio:.3f}, bar {RESOLUTION_BAR:.2f}")
    return missed


def print_parts(summary):
    print("part      crossings  showers  found            efficiency  fixed RMS  float RMS  ratio")
    for name, scope in scopes(summary):
        figures = scope.resolution()
        print(f"{name:8s}  {scope.crossings:9d}  {scope.showers:7d}  "
              f"{scope.found:6d} of {scope.counted:6d}  {100 * scope.efficiency:9.2f}%  "
              f"{figures['fixed']:9.4f}  {figures['float']:9.4f}  {ratio_of(scope):5.3f}")


def print_reasons(summary):
    parts = scopes(summary)
    reasons = Counter(miss[-1] for miss in summary.misses)
    print(f"{'misses by reason':32s}" + "".join(f"{name:>10s}" for name, _ in parts))
    for reason, _ in reasons.most_common():
        counts = [sum(miss[-1] == reason for miss in scope.misses) for _, scope in parts]
        print(f"  {reason:30s}" + "".join(f"{count:10d}" for count in counts))
    above = [sum(miss[4] >= 20.0 for miss in scope.misses) for _, scope in parts]
    print(f"  {'of them above 20 GeV':30s}" + "".join(f"{count:10d}" for count in above))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Partition efficiency and energy resolution")
    parser.add_argument("--crossings", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--t-seed", type=int, default=DEFAULT_T_SEED, help="seed threshold in LSB")
    parser.add_argument("--mix", type=parse_mix, default=dict(DEFAULT_MIX),
                        help="crossing kinds and weights, e.g. ordinary=0.6,busy=0.2,seams=0.2")
    parser.add_argument("--rule", choices=list(RULES), default="model",
                        help="seeding and sharing rule: the model's, or a trial rule of the area re-plan")
    parser.add_argument("--progress", type=int, default=0, help="report every N crossings")
    args = parser.parse_args(argv)
    rule = RULES[args.rule]

    summary = evaluate(args.crossings, args.seed, args.t_seed, args.mix, args.progress, rule)
    failures = []

    print(f"crossings {summary.crossings}, seed {args.seed}, seed threshold {args.t_seed} LSB, "
          f"rule {rule.name}, {summary.seconds:.1f} s")
    print("mix:", ", ".join(f"{kind} {summary.kinds[kind]}" for kind in KINDS if summary.kinds[kind]))
    print(f"  showers {summary.showers} ({summary.showers / max(summary.crossings, 1):.2f} per crossing), "
          f"crossings with more than 16 showers {summary.busy_crossings}, "
          f"seed overflow {summary.overflow_crossings}, row-pair cap {summary.cap_crossings}")

    # efficiency
    efficiency = summary.efficiency
    verdict = "pass" if efficiency >= EFFICIENCY_BAR else "FAIL"
    print(f"efficiency: {summary.found} of {summary.counted} float clusters found, "
          f"{100 * efficiency:.2f}% (bar {100 * EFFICIENCY_BAR:.0f}%) {verdict}")

    # resolution
    figures = summary.resolution()
    ratio = figures["fixed"] / figures["float"]
    verdict = "pass" if ratio <= RESOLUTION_BAR else "FAIL"
    print(f"effective RMS of cluster over true energy: fixed {figures['fixed']:.4f} "
          f"({len(summary.ratios_fixed)} clusters), float {figures['float']:.4f} "
          f"({len(summary.ratios_float)}), ratio {ratio:.3f} (bar {RESOLUTION_BAR:.2f}) {verdict}")
    common = np.array(summary.ratios_common).reshape(-1, 2)
    print(f"  showers matched by both: fixed {effective_rms(common[:, 0]):.4f}, "
          f"float {effective_rms(common[:, 1]):.4f} ({len(common)})")
    alone = np.array(summary.ratios_isolated).reshape(-1, 2)
    print(f"  isolated showers above 5 GeV: fixed {effective_rms(alone[:, 0]):.4f}, "
          f"float {effective_rms(alone[:, 1]):.4f} ({len(alone)}, information only)")
    print(f"  float clustering before compression: {figures['uncompressed']:.4f}, "
          f"fixed over it {figures['fixed'] / figures['uncompressed']:.3f} (information only)")

    # parts of the mix
    print_parts(summary)
    failures += missed_bars(summary)

    # shared records
    print(f"shared records {summary.shared_records}, with one saturated claimant "
          f"{summary.shared_one_saturated}, with two or more {summary.shared_two_saturated} "
          f"(coarse saturation {rule.saturation}, largest seed bin H {summary.seed_bin_max})")

    # directed ranking case
    case = ranking_case(args.t_seed, rule=rule)
    verdict = "pass" if case.kept_by_sum and not case.kept_by_seed_bin else "FAIL"
    print(f"ranking case: large shower at bin {case.large_bin} kept by 3x3 sum {case.kept_by_sum}, "
          f"would be kept by seed bin {case.kept_by_seed_bin} {verdict}")
    if verdict == "FAIL":
        failures.append("ranking case: large shower not kept by its 3x3 sum alone")

    # misses
    print(f"misses: {len(summary.misses)}")
    print_reasons(summary)
    print("crossing  kind      x (cm)  y (cm)  energy (GeV)  reason")
    for crossing, kind, x, y, energy, reason in summary.misses:
        print(f"{crossing:8d}  {kind:8s}  {x:6.2f}  {y:6.2f}  {energy:12.2f}  {reason}")

    if failures:
        print(f"bars missed: {len(failures)}")
        for line in failures:
            print(f"  {line}")
        print("FAILED")
        return 1
    print("all bars met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
