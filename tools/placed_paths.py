#!/usr/bin/env python3
"""Worst paths of one clock in a placed, unrouted nextpnr-ecp5 netlist, as the placer estimates them.

nextpnr prints no path after a placement run, only each clock's estimate. This script rebuilds that estimate
from the placed JSON: every net arc takes the placer's distance model (the arc delay of nextpnr-ecp5's
predictDelay), every logic cell a fixed delay, a flip-flop 0.5 ns clock-to-out and 0.2 ns setup, and a block RAM
5.05 ns clock-to-out (grade 7). The figures are estimates for finding paths, not a sign-off.

  tools/placed_paths.py PLACED_JSON CLOCK_REGEX [--speed 7] [--paths 6]
"""
import argparse
import collections
import json
import re
import sys
import threading

LUT_DELAY = 0.25
CARRY_DELAY = 0.06
CLOCK_TO_OUT = 0.5
RAM_CLOCK_TO_OUT = 5.05
SETUP = 0.2
COMB_INPUTS = ("A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI")
FF_INPUTS = ("DI", "M", "CE", "LSR")
RAM_WRITE_INPUTS = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK")


class Netlist:
    def __init__(self, path, clock_pattern, speed):
        module = list(json.load(open(path))["modules"].values())[0]
        self.cells = module["cells"]
        # nextpnr's speed index is 0 for grade 6, 1 for grade 7, 2 for grade 8
        self.unit = (120 - 22 * (speed - 6)) / 1000.0
        self.clock_pattern = re.compile(clock_pattern)
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name.setdefault(bit, name)
        self.location = {}
        self.driver = {}
        for name, cell in self.cells.items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)", bel)
            self.location[name] = (int(match.group(1)), int(match.group(2))) if match else None
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.arrival = {}

    def clocked_here(self, name, port=None):
        cell = self.cells[name]
        clocks = CLOCK_PORTS
        if cell["type"] == "DP16KD" and port is not None:
            clocks = (self.ram_clock(cell, port),)
        for clock in clocks:
            bits = cell["connections"].get(clock)
            if bits and isinstance(bits[0], int):
                return self.clock_pattern.search(self.net_name.get(bits[0], "")) is not None
        return False

    @staticmethod
    def ram_clock(cell, port):
        # A 36-bit block RAM writes {DIB, DIA} on port A and reads {DOB, DOA} on port B
        wide = str(cell["parameters"].get("DATA_WIDTH_A", "")).lstrip("0") in ("36", "100100")
        if port.startswith("DO"):
            return "CLKB" if wide or port.startswith("DOB") else "CLKA"
        if port.startswith("DIB") and wide:
            return "CLKA"
        side = re.match(r"(DI|AD|CE|OCE|WE|CS|RST)([AB])", port)
        return "CLK" + side.group(2) if side else "CLKA"

    def arc(self, source, source_port, sink, sink_port):
        if (source_port == "FCO" and sink_port == "FCI") or sink_port in ("FXA", "FXB") \
                or (source_port == "F" and sink_port == "DI"):
            return 0.0
        (x0, y0), (x1, y1) = self.location[source], self.location[sink]
        dx, dy = abs(x0 - x1), abs(y0 - y1)
        if dx == 0 and dy == 0:
            return 0.0
        return self.unit * (3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))

    def latest_input(self, name, ports, extra):
        best = None
        cell = self.cells[name]
        for port in ports:
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int) or bit not in self.driver:
                    continue
                time = self.time(bit)
                if time is None:
                    continue
                source, source_port = self.driver[bit]
                total = time + self.arc(source, source_port, name, port) + extra
                if best is None or total > best[0]:
                    best = (total, bit)
        return best

    def time(self, bit):
        if bit in self.arrival:
            return self.arrival[bit][0]
        self.arrival[bit] = (None, None)
        name, port = self.driver[bit]
        kind = self.cells[name]["type"]
        result = (None, None)
        if kind == "TRELLIS_FF" and port == "Q" and self.clocked_here(name):
            result = (CLOCK_TO_OUT, None)
        elif kind == "DP16KD" and self.clocked_here(name, port):
            result = (RAM_CLOCK_TO_OUT, None)
        elif kind == "TRELLIS_COMB":
            result = self.latest_input(name, COMB_INPUTS, CARRY_DELAY if port == "FCO" else LUT_DELAY) or result
        elif kind == "TRELLIS_RAMW":
            inputs = [p for p, d in self.cells[name]["port_directions"].items() if d == "input"]
            result = self.latest_input(name, inputs, 0.0) or result
        self.arrival[bit] = result
        return result[0]

    def trace(self, bit):
        steps = []
        while bit is not None and self.arrival.get(bit, (None, None))[0] is not None:
            time, previous = self.arrival[bit]
            name, port = self.driver[bit]
            steps.append(f"{time:6.2f}  {name}.{port} at {self.location[name]}")
            bit = previous
        return steps[::-1]

    def endpoints(self):
        ends = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                ports = FF_INPUTS
            elif kind == "TRELLIS_COMB":
                ports = RAM_WRITE_INPUTS
            elif kind == "DP16KD":
                ports = [p for p, d in cell["port_directions"].items() if d == "input" and p not in CLOCK_PORTS]
            else:
                continue
            if self.location[name] is None:
                continue
            for port in ports:
                if not self.clocked_here(name, port):
                    continue
                latest = self.latest_input(name, (port,), SETUP)
                if latest:
                    ends.append((latest[0], name, port, latest[1]))
        return sorted(ends, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("placed")
    parser.add_argument("clock", help="regular expression on the clock net's name")
    parser.add_argument("--speed", type=int, default=7, choices=(6, 7, 8))
    parser.add_argument("--paths", type=int, default=6, help="paths to print, one per group of like names")
    args = parser.parse_args()

    netlist = Netlist(args.placed, args.clock, args.speed)
    ends = netlist.endpoints()
    if not ends:
        print(f"placed_paths: no timed endpoint on a clock matching {args.clock}", file=sys.stderr)
        return 1
    print(f"{len(ends)} endpoints on {args.clock}, estimated from the placement")
    shown = collections.OrderedDict()
    for total, name, port, bit in ends:
        group = re.sub(r"\d+", "#", name)
        if group in shown:
            continue
        shown[group] = True
        print(f"{total:6.2f} ns ({1000 / total:.1f} MHz) to {name}.{port} at {netlist.location[name]}")
        for step in netlist.trace(bit):
            print("    " + step)
        if len(shown) == args.paths:
            break
    return 0


if __name__ == "__main__":
    # Carry chains and deep cones recurse far, so the work runs on a thread with a large stack
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(512 * 1024 * 1024)
    status = [1]
    worker = threading.Thread(target=lambda: status.__setitem__(0, main()))
    worker.start()
    worker.join()
    sys.exit(status[0])
