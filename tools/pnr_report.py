#!/usr/bin/env python3
"""Summary of a nextpnr-ecp5 run: utilization, routed frequency of every clock, hold and cross-clock paths.

Exit status 0 when every clock meets its target with no hold violation, 2 when a clock or hold misses, and 1 when
the log cannot be read completely. A run whose routing did not complete is 1, because its figures are the
placer's estimates only.
"""
import argparse
import json
import re
import sys
from pathlib import Path

UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSS = re.compile(r"Max delay (.+?) -> (.+?):\s+([\d.]+) ns")
HOLD = re.compile(r"(\d+) Hold/min time violations")
BUDGET = {"TRELLIS_COMB": "LUT4 and carry", "TRELLIS_FF": "flip-flops", "TRELLIS_RAMW": "distributed RAM write",
          "DP16KD": "block RAM", "MULT18X18D": "multipliers", "EHXPLLL": "PLLs", "TRELLIS_IO": "I/O"}


def utilization_of(lines):
    utilization = {}
    for index, line in enumerate(lines):
        if "Device utilisation:" in line:
            utilization = {}
            for follow in lines[index + 1:]:
                match = UTIL.match(follow)
                if not match:
                    if follow.strip() in ("Info:", ""):
                        continue
                    break
                utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not utilization:
        raise ValueError("no device utilisation section")
    return utilization


def timing_of(lines):
    """Clock, cross-clock and hold figures from the lines after 'Routing complete.'"""
    done = [index for index, line in enumerate(lines) if "Routing complete." in line]
    if not done:
        raise ValueError("routing did not complete, so there are no routed figures")
    routed = lines[done[-1]:]
    # A missed clock is reported as an error line, which is the only error allowed here
    errors = [line for line in routed if "ERROR:" in line and "Max frequency for clock" not in line]
    if errors:
        raise ValueError(f"nextpnr stopped after routing: {errors[0].strip()}")
    clocks, cross = {}, {}
    hold = 0
    for line in routed:
        match = FMAX.search(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        match = CROSS.search(line)
        if match:
            cross[(match.group(1), match.group(2))] = float(match.group(3))
        match = HOLD.search(line)
        if match:
            hold = max(hold, int(match.group(1)))
    if not clocks:
        raise ValueError("no routed clock frequency lines")
    return clocks, cross, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--report")
    parser.add_argument("--pack-only", action="store_true")
    args = parser.parse_args()
    try:
        lines = Path(args.log).read_text().splitlines()
        utilization = utilization_of(lines)
        if not args.pack_only:
            clocks, cross, hold = timing_of(lines)
    except (OSError, ValueError) as error:
        print(f"pnr_report: FAIL, {error}")
        return 1

    print("resource          used    available  use")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"):
        if name in utilization:
            used, total = utilization[name]
            print(f"{name:16s} {used:7d} {total:9d}  {100.0 * used / total:5.1f}%  {BUDGET[name]}")
    if args.pack_only:
        print("pack only: no timing")
        return 0

    missed = 0
    print("clock                                   achieved MHz  target MHz  result")
    for name, (achieved, result, target) in sorted(clocks.items()):
        print(f"{name:40s} {achieved:10.2f} {target:11.2f}  {result}")
        missed += result != "PASS"
    for (source, sink), delay in sorted(cross.items()):
        print(f"cross-clock {source} -> {sink}: {delay:.2f} ns")
    print(f"hold: {hold} violation(s) reported" if hold else "hold: no violation reported after routing")
    if args.report:
        try:
            report = json.loads(Path(args.report).read_text())
            print(f"report: {len(report.get('critical_paths', []))} critical paths")
        except (OSError, ValueError) as error:
            print(f"pnr_report: FAIL, report unreadable: {error}")
            return 1
    print("timing: " + ("all clocks met" if not missed else f"{missed} clock(s) missed")
          + ("" if not hold else f", {hold} hold violation(s)"))
    return 2 if missed or hold else 0


if __name__ == "__main__":
    sys.exit(main())
