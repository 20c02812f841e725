#!/usr/bin/env python3
"""Centring points of the receiver testbench inside the eye that a pair locks in, over many seeds."""

import argparse
import collections
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCAN = re.compile(r"^scan (\d+) (\d) (\d) (\d+) (\d+) ([01]) (-?\d+) (\d+) (\d+) (\d)$")
LOCK = re.compile(r"^module (\d) (?:re)?locked .*\(taps (\d+) (\d+) (\d+)")
RESULT = re.compile(r"^\d+ passed, (\d+) failed$")
TAP_PS = 25
CROSSING_PS = 250_000


def read_case(folder):
    """Arrival phase of each module, skew of each pair (ps and bits) and the crossing of an rx reset."""
    phase = {}
    skew = {}
    rx_reset = None
    with open(os.path.join(folder, "case.txt")) as case:
        for line in case:
            fields = line.split()
            if fields[0] == "module":
                module = int(fields[1])
                phase[module] = int(fields[2])
                for pair in range(3):
                    skew[(module, pair)] = int(fields[3 + pair])
            elif fields[0] == "rx_reset":
                rx_reset = int(fields[1])
    return phase, skew, rx_reset


def run_one(binary, build, case, seed, plusargs):
    folder = os.path.join(build, f"{case}_{seed}")
    subprocess.run([sys.executable, os.path.join(ROOT, "tb", "rx", "make_streams.py"), "--case", case,
                    "--seed", str(seed), "--out", folder], check=True)
    result = subprocess.run([binary, f"+case={folder}", "+scan_trace"] + plusargs, capture_output=True, text=True)
    with open(os.path.join(folder, "sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return case, seed, folder, result.returncode, result.stdout.splitlines()


def eye_of(phase, tap):
    return (phase + TAP_PS * tap) * 120 // CROSSING_PS


def read_points(case, seed, folder, status, lines, problems):
    """Every centring point as a dictionary, with the flag of a scan that led to a lock."""
    phase, skew, rx_reset = read_case(folder)
    clean = any((match := RESULT.match(line)) and match.group(1) == "0" for line in lines)
    if status != 0 or not clean:
        problems.append(f"{case} seed {seed}: testbench failed, see {folder}/sim.log")
    points = []
    scans = {}
    for line in lines:
        match = SCAN.match(line)
        if match:
            crossing, module, pair, target, delay, passed, margin, eye, boundary, slip = map(int, match.groups())
            if target != delay:
                problems.append(f"{case} seed {seed}: module {module} pair {pair} at crossing {crossing}: "
                                f"target tap {target}, DELAYF at tap {delay}")
            # The sampling edge of bit k = 0 is fixed by the boundary and the slip, and a later eye
            # puts an earlier bit at that edge, so this sum is the same for every point in a wanted eye.
            # An rx reset restarts the word phase, which moves that edge to another boundary.
            if rx_reset is not None and crossing == rx_reset:
                continue
            epoch = int(rx_reset is not None and crossing > rx_reset)
            point = {"run": f"{case} seed {seed}", "epoch": (case, seed, epoch), "crossing": crossing,
                     "module": module, "pair": pair, "tap": target, "passed": passed, "margin": margin,
                     "locking": False, "key": (4 * boundary + slip - eye - skew[(module, pair)]) % 120}
            points.append(point)
            if target == 0:
                scans[(module, pair)] = []
            scans.setdefault((module, pair), []).append((point, eye))
            continue
        match = LOCK.match(line)
        if not match:
            continue
        module = int(match.group(1))
        for pair in range(3):
            wanted = eye_of(phase[module], int(match.group(2 + pair)))
            for point, eye in scans.pop((module, pair), []):
                point["locking"] = eye == wanted
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--main-seeds", type=int, default=60, help="seeds 1 to N of the main case")
    parser.add_argument("--reset-seeds", type=int, default=8, help="seeds 1 to N of the reset case")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--binary", help="testbench binary, by default the one that tb/rx/run.sh builds")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every run")
    args = parser.parse_args()

    build = os.path.join(ROOT, os.environ.get("BUILD", "build"), "rx")
    binary = args.binary or os.path.join(build, "tb_rx", "tb_rx")
    if not os.access(binary, os.X_OK):
        sys.exit(f"scan_points: no {binary}, run tb/rx/run.sh first")
    runs = [("main", seed) for seed in range(1, args.main_seeds + 1)]
    runs += [("reset", seed) for seed in range(1, args.reset_seeds + 1)]

    problems = []
    points = []
    plusargs = [f"+{value}" for value in args.plusarg]
    with ThreadPoolExecutor(args.jobs) as pool:
        for outcome in pool.map(lambda run: run_one(binary, os.path.join(build, "scan_points"), *run, plusargs),
                                runs):
            points += read_points(*outcome, problems)

    # Wanted eye from the scans that led to a lock, in each run and between rx resets
    keys = collections.defaultdict(collections.Counter)
    for point in points:
        if point["locking"]:
            keys[point["epoch"]][point["key"]] += 1
    wanted = {}
    for epoch, counts in keys.items():
        wanted[epoch] = counts.most_common(1)[0][0]
        if len(counts) > 1:
            problems.append(f"{epoch[0]} seed {epoch[1]}: locking scans sample bit 0 at {len(counts)} edges")
    unplaced = [point for point in points if point["epoch"] not in wanted]

    # Points outside the reach of the jitter, by the bit they sample (0 is the wanted one)
    offsets = collections.defaultdict(lambda: [0, 0])
    failed = []
    for point in points:
        if point["epoch"] not in wanted or point["margin"] <= 0:
            continue
        offset = (wanted[point["epoch"]] - point["key"] + 60) % 120 - 60
        offsets[offset][0] += 1
        if not point["passed"]:
            offsets[offset][1] += 1
            if offset == 0:
                failed.append(point)
    for point in failed:
        print(f"{point['run']}: module {point['module']} pair {point['pair']} tap {point['tap']} failed in crossing "
              f"{point['crossing']} at a margin of {point['margin']} ps"
              f"{' (locking scan)' if point['locking'] else ''}")
    print(f"{len(runs)} runs, {len(points)} centring points, {len(unplaced)} in runs without a lock")
    print("points outside the reach of the jitter by the bit sampled, relative to bit 0: points, failed")
    for offset in sorted(offsets):
        print(f"  {offset:+4d} {offsets[offset][0]:6d} {offsets[offset][1]:6d}")
    print(f"{offsets[0][0]} points inside the wanted eye, {len(failed)} of them failed")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems or failed else 0


if __name__ == "__main__":
    sys.exit(main())
