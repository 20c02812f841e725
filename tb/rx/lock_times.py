#!/usr/bin/env python3
"""Lock and relock times of the receiver testbench over many seeds, from the binary that tb/rx/run.sh builds."""

import argparse
import math
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FIRST = re.compile(r"^module (\d) locked after (\d+) crossings")
RELOCK = re.compile(r"^module (\d) relocked (\d+) crossings after (losing lock|its link came back) in crossing (\d+)")
RESULT = re.compile(r"^\d+ passed, (\d+) failed$")
MARGINS = re.compile(r"margins (-?\d+) (-?\d+) (-?\d+) ps")

# A module drops its lock within a few crossings of the fault that causes it
LOSS_WINDOW = 3


def read_case(folder):
    """Faults of a case as (kind, crossing, module or None)."""
    faults = []
    with open(os.path.join(folder, "case.txt")) as case:
        for line in case:
            fields = line.split()
            if fields[0] == "event" and fields[3] in ("crc", "dead"):
                faults.append((fields[3], int(fields[1]), int(fields[2])))
            elif fields[0] == "command" and fields[2] == "link_reset":
                faults.append(("link_reset", int(fields[1]), None))
            elif fields[0] == "rx_reset":
                faults.append(("rx_reset", int(fields[1]), None))
    return faults


def run_one(binary, build, case, seed):
    folder = os.path.join(build, f"{case}_{seed}")
    subprocess.run([sys.executable, os.path.join(ROOT, "tb", "rx", "make_streams.py"), "--case", case,
                    "--seed", str(seed), "--out", folder], check=True)
    result = subprocess.run([binary, f"+case={folder}"], capture_output=True, text=True)
    with open(os.path.join(folder, "sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return case, seed, folder, result.returncode, result.stdout.splitlines()


def classify(case, seed, folder, status, lines, times, problems, margins):
    faults = read_case(folder)
    clean = any((match := RESULT.match(line)) and match.group(1) == "0" for line in lines)
    if status != 0 or not clean:
        problems.append(f"{case} seed {seed}: testbench failed, see {folder}/sim.log")
    locked = set()
    for line in lines:
        match = MARGINS.search(line)
        if match:
            margins.extend(int(value) for value in match.groups())
        match = FIRST.match(line)
        if match:
            locked.add(int(match.group(1)))
            if case == "main":
                times["first lock"].append(int(match.group(2)))
            continue
        match = RELOCK.match(line)
        if not match:
            continue
        module, crossings, cause, at = int(match.group(1)), int(match.group(2)), match.group(3), int(match.group(4))
        if cause == "its link came back":
            times["relock after a dead link"].append(crossings)
            continue
        kinds = [kind for kind, crossing, faulty in faults
                 if kind != "dead" and faulty in (None, module) and crossing <= at <= crossing + LOSS_WINDOW]
        if not kinds:
            problems.append(f"{case} seed {seed}: module {module} lost lock in crossing {at} without a fault")
            continue
        label = {"crc": "relock after a CRC error", "link_reset": "relock after a link reset",
                 "rx_reset": "relock after an rx reset"}[kinds[0]]
        times[label].append(crossings)
    if len(locked) < 4:
        problems.append(f"{case} seed {seed}: modules {sorted(set(range(4)) - locked)} never locked")


def summary(values):
    ordered = sorted(values)
    rank = math.ceil(0.95 * len(ordered)) - 1
    return (len(ordered), ordered[0], statistics.median(ordered), ordered[rank], ordered[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--main-seeds", type=int, default=40, help="seeds 1 to N of the main case")
    parser.add_argument("--main-first", type=int, default=1, help="first seed of the main case")
    parser.add_argument("--reset-seeds", type=int, default=8, help="seeds 1 to N of the reset case")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=int, default=600, help="longest lock or relock allowed, in crossings")
    args = parser.parse_args()

    build = os.path.join(ROOT, os.environ.get("BUILD", "build"), "rx")
    binary = os.path.join(build, "tb_rx", "tb_rx")
    if not os.access(binary, os.X_OK):
        sys.exit(f"lock_times: no {binary}, run tb/rx/run.sh first")
    runs = [("main", seed) for seed in range(args.main_first, args.main_seeds + 1)]
    runs += [("reset", seed) for seed in range(1, args.reset_seeds + 1)]

    labels = ["first lock", "relock after a CRC error", "relock after a dead link"]
    if args.reset_seeds:
        labels += ["relock after a link reset", "relock after an rx reset"]
    times = {label: [] for label in labels}
    problems = []
    margins = []
    with ThreadPoolExecutor(args.jobs) as pool:
        for outcome in pool.map(lambda run: run_one(binary, os.path.join(build, "lock_times"), *run), runs):
            classify(*outcome, times, problems, margins)

    reset_cases = f"1 to {args.reset_seeds}" if args.reset_seeds else "none"
    print(f"seeds {args.main_first} to {args.main_seeds} of the main case, {reset_cases} of the reset case, in crossings")
    print(f"{'':28s} {'count':>5s} {'min':>5s} {'median':>7s} {'p95':>5s} {'max':>5s}")
    for label in labels:
        if not times[label]:
            problems.append(f"no {label} was seen")
            continue
        count, low, median, p95, high = summary(times[label])
        print(f"{label:28s} {count:5d} {low:5d} {median:7.1f} {p95:5d} {high:5d}")
        if high > args.limit:
            problems.append(f"{label}: {high} crossings, more than the limit of {args.limit}")
    # Sampling margin of every pair at every lock, 500 ps being the drift allowance
    if margins:
        ordered = sorted(margins)
        print(f"sampling margin of {len(ordered)} pairs at lock: min {ordered[0]} ps,"
              f" 5 % {ordered[math.ceil(0.05 * len(ordered)) - 1]} ps, median {statistics.median(ordered):.0f} ps,"
              f" {sum(margin < 500 for margin in ordered)} below 500 ps")
    else:
        problems.append("no sampling margin was seen")
    for problem in problems:
        print(f"FAIL {problem}")
    print("lock times: " + ("all runs passed" if not problems else f"{len(problems)} problems"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
