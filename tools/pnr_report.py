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
# Clocks of the image and their frequencies in MHz, from the specification's clock table. A routed run must
# constrain each to at least this figure, because a netlist routed without packing keeps no PLL-derived
# constraint and nextpnr then checks the clock against its default of 12 MHz.
TARGETS = {"core_clk": 48.0, "ref_clk": 40.0, "rx_left_sclk": 120.0, "rx_right_sclk": 120.0, "tx_sclk": 100.0,
           "usb_clk": 60.0}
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


def check_targets(clocks):
    """The target nextpnr used for each clock must be the specified one; returns a list of faults"""
    faults = []
    known = TARGETS
    for name, (_, _, target) in clocks.items():
        keys = [key for key in known if key in name]
        if len(keys) != 1:
            faults.append(f"clock {name} is none of the image's clocks")
        elif target < known[keys[0]] * (1 - 1e-4):
            faults.append(f"clock {name} checked at {target:.2f} MHz, below its {known[keys[0]]:.2f} MHz")
    for key in TARGETS:
        if not any(key in name for name in clocks):
            faults.append(f"no routed figure for {key}")
    return faults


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
    faults = [] if args.pack_only else check_targets(clocks)
    if faults:
        print(f"pnr_report: FAIL, {'; '.join(faults)}")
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
    print(f"hold: {hold} violation(s) reported" if hold
          else "hold: no violation reported after routing (nextpnr gives the ECP5 global clock nets no delay, so skew is not in it)")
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
