#!/usr/bin/env python3
"""Routed delays of the clock-domain crossings against the bounds of the specification's crossing table.

Reads the JSON report of nextpnr-ecp5 (--report with --detailed-timing-report) and, where a net is reached from
more than one clock, the routed netlist (--write). Exit status 0 when every crossing meets its bound, 2 when one
misses or a crossing matches no class, and 1 when the report cannot be read completely.
"""
import argparse
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Clock domains by the frequency that nextpnr constrains on their clock net
DOMAINS = {"ref": 40.0, "core": 48.0, "rx": 120.0, "tx": 100.0, "host": 60.0}
FREQUENCY_TOLERANCE = 0.001

# One step of the gearing start-up sequencer, four reference cycles (Pins and clocks, Gearing start-up)
SEQUENCER_STEP_NS = 100.0


@dataclass
class Crossing:
    name: str
    source: str
    targets: str
    synchronizer: str
    endpoint: str = ""
    driver: str = ""
    ports: tuple = ()
    periods: float = 0.0
    margin_ns: float = 0.0
    fixed_ns: float = 0.0
    paths: list = field(default_factory=list)

    def bound(self, period_ns):
        if self.fixed_ns:
            return self.fixed_ns
        if self.periods:
            return self.periods * period_ns - self.margin_ns
        return None

    def matches(self, launch, endpoint_base, driver_base, port):
        if self.source != "any" and launch != self.source:
            return False
        if self.ports and port not in self.ports:
            return False
        if not (self.endpoint or self.driver):
            return False
        if self.endpoint and not re.search(self.endpoint, endpoint_base):
            return False
        return not self.driver or re.search(self.driver, driver_base) is not None


# Crossing classes of the specification's table and the RTL flops that end each one
# (tpg_crossing_timer, tpg_clocks_reset, tpg_clocks_edge, tpg_spy_host and the register bus). A class without a flop
# pattern has no register path by design, so any path between its domains is unlisted.
CLASSES = [
    Crossing("crossing strobe", "ref", "all", "toggle, 2 flip-flops, edge detect",
             endpoint=r"(^|\.)\w*timer\.strobe_meta$", periods=1),
    Crossing("tag and bx", "ref", "all", "sampled 1 clock after the strobe",
             endpoint=r"(^|\.)\w*timer\.(tag|bx)$", periods=2, margin_ns=1.0),
    Crossing("fast commands", "ref", "all", "as the strobe",
             endpoint=r"(^|\.)\w*timer\.(zero|resync|link_reset|spy_freeze|spy_playback)$", periods=1),
    Crossing("domain resets", "ref", "all", "asynchronous assert, 3 flip-flops",
             endpoint=r"(^|\.)\w+_domain\.(stages|reset_out)$", ports=("LSR",)),
    Crossing("gearing start-up", "ref", "rx, tx", "released with the edge clock stopped",
             driver=r"(^|\.)\w+_edge\.(gearing_reset|divider_reset|eclk_stop)$", ports=("LSR", "RST", "STOP"),
             fixed_ns=SEQUENCER_STEP_NS),
    Crossing("input slot buffers", "rx", "core", "block RAM, no path timed"),
    Crossing("output slot buffer", "core", "tx", "block RAM, no path timed"),
    Crossing("bus request", "host", "all", "four-phase handshake, 2 flip-flops",
             endpoint=r"(^|\.)request_meta$", periods=1),
    Crossing("bus lines", "host", "all", "held by the handshake, taken after the request",
             endpoint=r"(^|\.)access_(address|write|data)$", periods=2),
    Crossing("bus acknowledge", "any", "host", "four-phase handshake, 2 flip-flops",
             endpoint=r"(^|\.)acknowledge_meta$", periods=1),
    Crossing("bus answer", "any", "host", "held with the acknowledge, taken after it",
             endpoint=r"(^|\.)access_(status|read_data)$", periods=2),
    Crossing("bus reset flags", "any", "host", "flag set asynchronously, 2 flip-flops",
             endpoint=r"(^|\.)targets\[\d+\]\.flag$", ports=("LSR",)),
    Crossing("reset requests", "host", "ref", "toggle, 2 flip-flops, edge detect",
             endpoint=r"(^|\.)toggle_meta$", periods=2),
    Crossing("reference present", "ref", "host", "divided by 2, 2 flip-flops",
             endpoint=r"(^|\.)divided_sync$", periods=1),
    Crossing("ref target reset", "host", "ref", "asynchronous assert, 2 flip-flops",
             endpoint=r"(^|\.)(target_stages|reset)$", ports=("LSR",)),
    Crossing("module enable", "core", "rx", "2 flip-flops per bit (static level)",
             endpoint=r"(^|\.)registers\.enable_meta$"),
    Crossing("host status", "any", "host", "2 flip-flops per bit",
             endpoint=r"(^|\.)(locked|in_reset|gearing|module_locked|module_valid)_meta$"),
    Crossing("spy buffers, status", "any", "host", "block RAM or register bus"),
    Crossing("spy requests", "host", "core", "level, 2 flip-flops, echoed back",
             endpoint=r"(^|\.)(armed|freeze_request|playback_request)_meta$", periods=1),
    Crossing("spy echoes, busy", "core", "host", "level, 2 flip-flops",
             endpoint=r"(^|\.)(freeze_ack|playback_ack|playing)_meta$", periods=1),
    Crossing("spy status toggle", "core", "host", "toggle, 2 flip-flops, edge detect",
             endpoint=r"(^|\.)status_meta$", periods=1),
    Crossing("spy status", "core", "host", "held a crossing, sampled 1 clock after the toggle",
             endpoint=r"(^|\.)status_sample$", periods=2, margin_ns=1.0),
]

# The STOP input of the tx edge clock (tpg_clocks, tx_edge)
TX_STOP = r"(^|\.)tx_edge\.sync$"

FF_SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")
EVENT = re.compile(r"^(posedge|negedge) (\S.*)$")
ASYNC = "<async>"


class ReportError(Exception):
    pass


def base_name(cell):
    return FF_SUFFIX.sub("", cell)


def domain_of(clock, frequencies):
    if clock not in frequencies:
        raise ReportError(f"unknown clock {clock}: not in the fmax section")
    for name, mhz in DOMAINS.items():
        if abs(frequencies[clock] - mhz) <= FREQUENCY_TOLERANCE * mhz:
            return name
    raise ReportError(f"unknown clock {clock}: {frequencies[clock]:.3f} MHz is none of the image's clocks")


def clock_of(event):
    if event == ASYNC:
        return None
    match = EVENT.match(event)
    if not match:
        raise ReportError(f"unparsed clock event {event!r}")
    return match.group(2)


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise ReportError(f"missing section {section} (run nextpnr with --report and --detailed-timing-report)")
    if not report["detailed_net_timings"]:
        raise ReportError("detailed_net_timings is empty")
    frequencies = {}
    for clock, figures in report["fmax"].items():
        try:
            frequencies[clock] = float(figures["constraint"])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"unparsed fmax entry for {clock}")
    return report, frequencies


def endpoints_of(report):
    """One record per net and endpoint: every arrival nextpnr lists there, and its capture clocks."""
    records = []
    for index, net in enumerate(report["detailed_net_timings"]):
        try:
            name, driver, event, sinks = net["net"], net["driver"], net["event"], net["endpoints"]
            grouped = {}
            for sink in sinks:
                delay = sink["delay"]
                delays = [float(value) for value in (delay if isinstance(delay, list) else [delay])]
                if not delays:
                    raise ValueError("empty delay")
                key = (sink["cell"], sink["port"])
                entry = grouped.setdefault(key, {"captures": set(), "delays": [], "count": 0})
                entry["captures"].add(sink["event"])
                entry["delays"].append(max(delays))
                entry["count"] += 1
        except (KeyError, TypeError, ValueError) as error:
            raise ReportError(f"unparsed entry {index} of detailed_net_timings: {error}")
        for (cell, port), entry in grouped.items():
            launches, remainder = divmod(entry["count"], len(entry["captures"]))
            if remainder:
                raise ReportError(f"net {name}: {entry['count']} arrivals at {cell}.{port} for "
                                  f"{len(entry['captures'])} capture clocks")
            records.append({"net": name, "driver": driver, "launch": event, "launches": launches,
                            "cell": cell, "port": port, "captures": entry["captures"],
                            "delay": max(entry["delays"])})
    return records


class Netlist:
    """Launch clocks of a net, traced back through logic cells of the routed netlist."""

    LOGIC_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB")

    def __init__(self, path):
        try:
            modules = json.loads(Path(path).read_text())["modules"]
            top = next(iter(modules.values()))
            self.cells = top["cells"]
            names = top["netnames"]
        except (OSError, ValueError, KeyError, StopIteration) as error:
            raise ReportError(f"cannot read netlist {path}: {error}")
        self.net_bits = {name: value["bits"][0] for name, value in names.items() if len(value["bits"]) == 1}
        self.bit_names = {}
        for name, value in names.items():
            for offset, bit in enumerate(value["bits"]):
                self.bit_names.setdefault(bit, []).append(name if len(value["bits"]) == 1 else f"{name}[{offset}]")
        self.drivers = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        self.drivers[bit] = (cell_name, port)

    def launch_clocks(self, net, clocks):
        """Set of (clock net, edge) pairs, with None for an input pad"""
        if net not in self.net_bits:
            raise ReportError(f"net {net} is not in the netlist")
        found, seen, pending = set(), set(), [self.net_bits[net]]
        while pending:
            bit = pending.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit not in self.drivers:
                continue
            cell_name, port = self.drivers[bit]
            cell = self.cells[cell_name]
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                edge = "negedge" if cell["parameters"].get("CLKMUX") == "INV" else "posedge"
                found.add((self.clock_name(cell["connections"]["CLK"][0], clocks), edge))
            elif kind == "TRELLIS_COMB":
                if cell["parameters"].get("MODE") == "DPRAM" and cell["connections"].get("WCK"):
                    found.add((self.clock_name(cell["connections"]["WCK"][0], clocks), "posedge"))
                for name in self.LOGIC_INPUTS:
                    pending.extend(cell["connections"].get(name, []))
            elif kind == "TRELLIS_IO":
                found.add((None, ASYNC))
            else:
                raise ReportError(f"cannot trace net {net} through {cell_name} ({kind})")
        return found

    def clock_name(self, bit, clocks):
        for name in self.bit_names.get(bit, []):
            if name in clocks:
                return name
        raise ReportError(f"clock net of bit {bit} ({self.bit_names.get(bit)}) is not a clock of the report")


def check(report_path, netlist_path):
    report, frequencies = read_report(report_path)
    domains = {clock: domain_of(clock, frequencies) for clock in frequencies}
    records = endpoints_of(report)
    netlist = None
    unlisted, stop_paths = [], []

    for record in records:
        for capture_event in record["captures"]:
            capture = clock_of(capture_event)
            if capture is not None and capture not in domains:
                raise ReportError(f"unknown clock {capture}: not in the fmax section")
        launch_clock = clock_of(record["launch"])
        if launch_clock is not None and launch_clock not in domains:
            raise ReportError(f"unknown clock {launch_clock}: not in the fmax section")

        # Every endpoint of a net has the same launch clocks, and the report names only the first of them
        if record["launches"] == 1:
            launches = {launch_clock}
            mixed = False
        else:
            if netlist is None:
                if not netlist_path:
                    raise ReportError(f"net {record['net']} is launched by {record['launches']} clocks and the report "
                                      "names one, so the routed netlist (--netlist) is needed")
                netlist = Netlist(netlist_path)
            events = netlist.launch_clocks(record["net"], domains)
            if len(events) < record["launches"]:
                raise ReportError(f"net {record['net']}: the netlist gives {len(events)} launch clocks, "
                                  f"the report {record['launches']}")
            launches = {clock for clock, _ in events}
            mixed = len(launches) > 1

        endpoint_base = base_name(record["cell"])
        driver_base = base_name(record["driver"])
        if re.search(TX_STOP, endpoint_base) and record["port"] == "STOP":
            stop_paths.append(record)

        for capture_event in record["captures"]:
            capture = clock_of(capture_event)
            for launch in launches:
                if launch is None or launch == capture:
                    continue
                source = domains[launch]
                target = domains[capture] if capture is not None else None
                path = {"from": source, "to": target or "edge clock", "cell": record["cell"], "port": record["port"],
                        "net": record["net"], "delay": record["delay"], "mixed": mixed,
                        "period": 1000.0 / frequencies[capture] if capture else None}
                crossing = next((c for c in CLASSES if c.matches(source, endpoint_base, driver_base,
                                                                   record["port"])), None)
                if crossing is not None:
                    crossing.paths.append(path)
                elif target is not None:
                    unlisted.append(path)
    return domains, frequencies, unlisted, stop_paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="nextpnr JSON report written with --detailed-timing-report")
    parser.add_argument("--netlist", help="routed netlist written by nextpnr --write")
    args = parser.parse_args()

    try:
        domains, frequencies, unlisted, stop_paths = check(args.report, args.netlist)
    except ReportError as error:
        print(f"cdc_report: ERROR, {error}")
        return 1

    print(f"cdc_report: {args.report}")
    for clock, name in sorted(domains.items(), key=lambda item: item[1]):
        print(f"  domain {name:5} {frequencies[clock]:7.2f} MHz  {clock}")
    print()
    print(f"{'crossing':22} {'from, to':14} {'paths':>5} {'worst ns':>9} {'bound ns':>9} {'margin':>7}  result")
    failed = False
    for crossing in CLASSES:
        direction = f"{crossing.source}, {crossing.targets}"
        if not crossing.paths:
            print(f"{crossing.name:22} {direction:14} {0:5} {'-':>9} {'-':>9} {'-':>7}  PASS, no path")
            continue
        worst = None
        for path in crossing.paths:
            bound = crossing.bound(path["period"]) if path["period"] or crossing.fixed_ns else None
            margin = None if bound is None else bound - path["delay"]
            key = (margin if margin is not None else float("inf"), -path["delay"])
            if worst is None or key < worst[0]:
                worst = (key, path, bound, margin)
        _, path, bound, margin = worst
        if bound is None:
            result = "listed, no bound"
            bound_text = margin_text = "-"
        else:
            result = "PASS" if margin > 0 else "FAIL"
            failed |= margin <= 0
            bound_text, margin_text = f"{bound:.2f}", f"{margin:.2f}"
        mixed = ", worst of all its launch clocks" if path["mixed"] else ""
        print(f"{crossing.name:22} {direction:14} {len(crossing.paths):5} {path['delay']:9.2f} {bound_text:>9} "
              f"{margin_text:>7}  {result} at {path['cell']}.{path['port']} ({path['to']}{mixed})")

    print()
    if unlisted:
        failed = True
        print(f"unlisted crossings: {len(unlisted)}, FAIL")
        for path in sorted(unlisted, key=lambda item: (item["from"], item["to"], item["cell"])):
            print(f"  {path['from']} -> {path['to']}: {path['net']} -> {path['cell']}.{path['port']} "
                  f"{path['delay']:.2f} ns")
    else:
        print("unlisted crossings: none")

    # nextpnr times STOP as an asynchronous endpoint from the reference edge, but has no model of the
    # ECLKSYNCB sampling edge or of the edge clock's phase against the reference flops.
    unchecked = ""
    if stop_paths:
        unchecked = ", tx ECLKSYNCB STOP not checked"
        for record in stop_paths:
            print(f"tx ECLKSYNCB STOP: {record['net']} arrives {record['delay']:.2f} ns after the reference edge, "
                  "NOT CHECKED against the falling edge (the report has no edge clock phase at the ECLKSYNCB)")
    else:
        print("tx ECLKSYNCB STOP: not in this design")

    print()
    print(("result: FAIL" if failed else "result: PASS") + unchecked)
    return 2 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
