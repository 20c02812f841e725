#!/usr/bin/env python3
"""Phase drift after lock in the receiver testbench over many seeds, and the largest drift that every seed takes."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RESULT = re.compile(r"^\d+ passed, (\d+) failed$")
DRIFT = re.compile(r"^drift of (\d+) ps: CRC errors (\d+) (\d+) (\d+) (\d+), retrains (\d+) (\d+) (\d+) (\d+)$")
LOCKED = re.compile(r"^module (\d) locked after \d+ crossings .*margins (-?\d+) (-?\d+) (-?\d+) ps")
EXTREMES = re.compile(r"^module (\d): margins at \+\d+ ps (-?\d+) (-?\d+) (-?\d+), at -\d+ ps (-?\d+) (-?\d+) (-?\d+)$")


def run_one(binary, build, seed, drift):
    folder = os.path.join(build, f"drift_{seed}")
    if not os.path.exists(os.path.join(folder, "case.txt")):
        subprocess.run([sys.executable, os.path.join(ROOT, "tb", "rx", "make_streams.py"), "--case", "drift",
                        "--seed", str(seed), "--out", folder], check=True)
    result = subprocess.run([binary, f"+case={folder}", f"+drift_ps={drift}"], capture_output=True, text=True)
    with open(os.path.join(folder, f"sim_{drift}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return read_run(seed, drift, result.returncode, result.stdout.splitlines(), folder)


def read_run(seed, drift, status, lines, folder):
    """Outcome of one run: passed, CRC errors, smallest margin at lock and at the two extremes."""
    outcome = {"seed": seed, "drift": drift, "passed": False, "crc": None, "lock_margin": None,
               "extreme_margin": None, "log": os.path.join(folder, f"sim_{drift}.log")}
    lock_margins = []
    extreme_margins = []
    for line in lines:
        if (match := RESULT.match(line)):
            outcome["passed"] = status == 0 and match.group(1) == "0"
        elif (match := DRIFT.match(line)):
            outcome["crc"] = sum(int(value) for value in match.groups()[1:5])
        elif (match := LOCKED.match(line)):
            lock_margins += [int(value) for value in match.groups()[1:]]
        elif (match := EXTREMES.match(line)):
            extreme_margins += [int(value) for value in match.groups()[1:]]
    if lock_margins:
        outcome["lock_margin"] = min(lock_margins)
    if extreme_margins:
        outcome["extreme_margin"] = min(extreme_margins)
    return outcome


def sweep(pool, binary, build, seeds, drift):
    return list(pool.map(lambda seed: run_one(binary, build, seed, drift), seeds))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=68, help="seeds 1 to N of the drift case")
    parser.add_argument("--drift", type=int, default=500, help="drift either way after lock, in ps")
    parser.add_argument("--search", action="store_true",
                        help="also find the largest drift that every seed takes, to within --resolution")
    parser.add_argument("--resolution", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--binary", help="testbench binary, by default the one that tb/rx/run.sh builds")
    args = parser.parse_args()

    build = os.path.join(ROOT, os.environ.get("BUILD", "build"), "rx")
    binary = args.binary or os.path.join(build, "tb_rx", "tb_rx")
    if not os.access(binary, os.X_OK):
        sys.exit(f"drift_sweep: no {binary}, run tb/rx/run.sh first")
    build = os.path.join(build, "drift_sweep")
    seeds = list(range(1, args.seeds + 1))
    # Logs of an earlier sweep would mix with this one
    for seed in seeds:
        folder = os.path.join(build, f"drift_{seed}")
        if os.path.isdir(folder):
            for name in os.listdir(folder):
                if name.startswith("sim_") and name.endswith(".log"):
                    os.remove(os.path.join(folder, name))
    problems = []

    with ThreadPoolExecutor(args.jobs) as pool:
        outcomes = sweep(pool, binary, build, seeds, args.drift)
        print(f"drift of {args.drift} ps either way after lock, seeds 1 to {args.seeds} of the drift case")
        print(f"{'seed':>4s} {'result':>6s} {'CRC errors':>10s} {'margin at lock':>14s} {'at the extremes':>15s}")
        for outcome in outcomes:
            if outcome["crc"] is None or outcome["extreme_margin"] is None:
                problems.append(f"seed {outcome['seed']}: the drift did not run, see {outcome['log']}")
                continue
            print(f"{outcome['seed']:4d} {'pass' if outcome['passed'] else 'FAIL':>6s} {outcome['crc']:10d}"
                  f" {outcome['lock_margin']:14d} {outcome['extreme_margin']:15d}")
            # A pair that stays outside the reach of the jitter cannot take an error
            if not outcome["passed"] and outcome["extreme_margin"] > 0:
                problems.append(f"seed {outcome['seed']} failed with every pair outside the reach of the jitter,"
                                f" see {outcome['log']}")
        failed = [outcome["seed"] for outcome in outcomes if not outcome["passed"]]
        misses = len(failed)
        print(f"drift of {args.drift} ps: {len(seeds) - len(failed)} of {len(seeds)} seeds passed"
              + (f", failed: {' '.join(map(str, failed))}" if failed else ""))
        margins = [outcome["lock_margin"] for outcome in outcomes if outcome["lock_margin"] is not None]
        if margins:
            print(f"smallest sampling margin at the first lock: {min(margins)} ps")

        # Largest drift that every seed takes. A seed that takes a drift takes any smaller one, so
        # only the seeds that failed are run again, and the result is confirmed on every seed.
        if args.search and failed:
            low, high = 0, args.drift
            while high - low > args.resolution:
                probe = (low + high) // 2
                again = sweep(pool, binary, build, failed, probe)
                still = [outcome["seed"] for outcome in again if not outcome["passed"]]
                print(f"  {probe} ps: {len(failed) - len(still)} of {len(failed)} seeds passed")
                if still:
                    high, failed = probe, still
                else:
                    low = probe
            confirm = sweep(pool, binary, build, seeds, low)
            missed = [outcome["seed"] for outcome in confirm if not outcome["passed"]]
            if missed:
                problems.append(f"drift of {low} ps: seeds {' '.join(map(str, missed))} failed on the confirming run")
            print(f"largest drift that every seed takes: {low} ps (fails at {high} ps on seeds"
                  f" {' '.join(map(str, failed))}), confirmed on {len(seeds) - len(missed)} of {len(seeds)} seeds")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"drift sweep: {misses} of {len(seeds)} seeds failed at {args.drift} ps, {len(problems)} problems")
    return 1 if problems or misses else 0


if __name__ == "__main__":
    sys.exit(main())
