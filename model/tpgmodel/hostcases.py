"""Top-level cases with host traffic: python3 -m tpgmodel.hostcases --case NAME --out DIR

Needs host/ on PYTHONPATH for the packet encoders of fjord_host.
"""

import argparse
import json
import pathlib
import sys

import numpy as np

from fjord_host import load, packets

from . import toplevel
from .frame import frame_to_pairs, pack_frames
from .generator import DEFAULT_T_SEED, CrossingGenerator, default_calibration_table, random_positions
from .geometry import MODULES, default_geometry_table, pack_entry, unpack_entry, write_table_hex
from .vectors import (BC0_CROSSING, CHECK_FROM, FAST_CROSSING_ZERO, FAST_IDLE, LATENCY, LOCK_BY, case_json,
                      crossing_bx, module_timing, stream_lines)

START = LOCK_BY + 8
CROSSING_PS = 250000
REF_PS = 25000
FAST_MARKER = 0x280
FAST_SPY_FREEZE = FAST_MARKER | 0x04
FAST_UNKNOWN = FAST_MARKER | 0x3F

# register addresses from the interface's register map, as fjord_host reads it
REGISTERS = load()
ID, BUILD, SCRATCH, CLOCK_STATUS, LINK_SUMMARY, RESET_REQUEST, BRIDGE_ERRORS = (
    REGISTERS.address(name) for name in ("ID", "BUILD", "SCRATCH", "CLOCK_STATUS", "LINK_SUMMARY", "RESET_REQUEST",
                                         "BRIDGE_ERRORS"))
TIMING_STATUS, BX, TAG_LOW, TAG_HIGH, FC_UNKNOWN, FC_CONTROL, FC_ISSUE = (
    REGISTERS.address(name) for name in ("TIMING_STATUS", "BX", "TAG_LOW", "TAG_HIGH", "FC_UNKNOWN", "FC_CONTROL",
                                         "FC_ISSUE"))
CORE_STATUS, MODULE_ENABLE, SEED_THRESHOLD, TABLE_COMMIT, TABLE_REFUSED, OVERFLOWS, CAPS, DROPPED_CELLS = (
    REGISTERS.address(name) for name in ("CORE_STATUS", "MODULE_ENABLE", "SEED_THRESHOLD", "TABLE_COMMIT",
                                         "TABLE_REFUSED", "OVERFLOWS", "CAPS", "DROPPED_CELLS"))
TX_STATUS, NOT_DELIVERED, SPY_CONTROL, SPY_STATUS = (
    REGISTERS.address(name) for name in ("TX_STATUS", "NOT_DELIVERED", "SPY_CONTROL", "SPY_STATUS"))
RX_REGISTERS = ("LINK_STATUS", "CRC_ERRORS", "RETRAINS", "HEADER_MISMATCHES", "FRAMES", "LINK_CONTROL",
                "PAIR_SETTING")
LINK_STATUS, CRC_ERRORS, RETRAINS, HEADER_MISMATCHES, FRAMES, LINK_CONTROL, PAIR_SETTING = range(7)

# the model's window bases must be the map's
for base in (toplevel.CALIBRATION_BASE, toplevel.GEOMETRY_BASE, toplevel.INPUT_SPY_BASE, toplevel.OUTPUT_SPY_BASE):
    if REGISTERS.window(base) is None or REGISTERS.window(base).base != base:
        raise ImportError(f"the register map has no window at 0x{base:04X}")

ID_VALUE = 0x464A5450
ARMED, FREEZE, PLAYBACK = 1, 2, 4
CAUSE_COMMAND, CAUSE_REGISTER, CAUSE_LINK = 1, 2, 3
TABLE_BUSY_CROSSINGS = 36


def rx_address(module, register):
    """Address of an rx register of a module; PAIR_SETTING + p is pair p's setting."""
    if register >= PAIR_SETTING:
        return REGISTERS.address(f"PAIR_SETTING[{module}][{register - PAIR_SETTING}]")
    return REGISTERS.address(f"{RX_REGISTERS[register]}[{module}]")


def slot_mismatches(module):
    return REGISTERS.address(f"SLOT_MISMATCHES[{module}]")


def ok(data=None, mask=0xFFFFFFFF, **extra):
    expect = {"status": packets.OK}
    if data is not None:
        expect["data"] = data
        if mask != 0xFFFFFFFF:
            expect["mask"] = mask
    expect.update(extra)
    return expect


def status(code):
    return {"status": code}


class HostPlan:
    """Packets with their due times and expected answers, and the checks over several answers."""

    def __init__(self):
        self.packets = []
        self.checks = []
        self.crossing = 0
        self.offset = 0

    def at(self, crossing, offset_ps=0):
        if crossing * CROSSING_PS + offset_ps < self.crossing * CROSSING_PS + self.offset:
            raise ValueError(f"packets must come in time order, crossing {crossing} is too early")
        self.crossing, self.offset = crossing, offset_ps
        return self

    def add(self, data, label, expect=None, steady=False, address_from=None):
        entry = {"crossing": self.crossing, "offset_ps": self.offset, "bytes": data.hex(), "label": label}
        if expect is not None:
            entry["expect"] = expect
        if steady:
            entry["steady"] = True
        if address_from is not None:
            entry["address_from"] = address_from
        self.packets.append(entry)
        return len(self.packets) - 1

    def read(self, address, label, expect=None, **options):
        return self.add(packets.read(address), label, expect, **options)

    def write(self, address, data, label, expect=None, **options):
        return self.add(packets.write(address, data), label, expect, **options)

    def block_read(self, address, count, label, expect=None, **options):
        return self.add(packets.block_read(address, count), label, expect, **options)

    def block_write(self, address, words, label, expect=None, **options):
        return self.add(packets.block_write(address, words), label, expect, **options)

    def json(self):
        return {"packets": self.packets, "checks": self.checks}


class Traffic:
    """Ordinary crossings on every module, with their frames, commands and valid bits."""

    def __init__(self, crossings, seed, kind="ordinary"):
        generator = CrossingGenerator(seed + 1000)
        self.crossings = crossings
        self.codes = np.array([generator.crossing(kind).codes for _ in range(crossings)])
        self.valid = np.ones((crossings, MODULES), dtype=bool)
        self.down = np.zeros((crossings, MODULES), dtype=bool)
        self.fast = np.full(crossings, FAST_IDLE)
        self.fast[BC0_CROSSING - 2] = FAST_CROSSING_ZERO
        self.bx = np.array([crossing_bx(n) for n in range(crossings)])
        self.headers = {}
        self.events = []

    def link_down(self, module, first):
        """The module's pairs stop from crossing first to the end of the case."""
        self.valid[first:, module] = False
        self.down[first:, module] = True
        self.events.append({"type": "link_down", "module": module, "from": first, "to": self.crossings - 1})

    def command(self, crossing, word):
        self.fast[crossing] = word

    def header_fault(self, module, crossing, header):
        """The module's frame of this crossing carries another header, with its CRC good for it.

        The frame is a header mismatch (specification, Input frame, Header to tag): the module is invalid in that
        crossing only and keeps its lock.
        """
        self.headers[crossing, module] = header
        self.valid[crossing, module] = False
        self.events.append({"type": "header", "module": module, "crossing": crossing,
                            "header": f"0x{header:04X}", "bx": f"0x{int(self.bx[crossing]):04X}"})

    def pairs(self):
        headers = np.repeat(self.bx[:, None], MODULES, axis=1)
        for (crossing, module), header in self.headers.items():
            headers[crossing, module] = header
        frames = pack_frames(headers, self.codes)
        frames[self.down] = 0
        return frame_to_pairs(frames)


def expected_lines(traffic, tables, first, last, t_seed=DEFAULT_T_SEED):
    return [(n, "A", tables.words(n, traffic.codes[n], traffic.valid[n], t_seed, traffic.bx[n]))
            for n in range(first, last + 1)]


def write_case(out, name, traffic, lines, plan, seed, extra=None, deferred=()):
    rng = np.random.default_rng(seed)
    case = {
        "name": name,
        "generator": f"PYTHONPATH=model:host python3 -m tpgmodel.hostcases --case {name} --seed {seed} "
                     f"--out <folder>",
        "crossings": traffic.crossings,
        "bc0_crossing": BC0_CROSSING,
        "check_from": CHECK_FROM,
        "lock_by": LOCK_BY,
        "t_seed": DEFAULT_T_SEED,
        "version": 0,
        "modules": module_timing(rng, 0.0),
        "events": traffic.events,
        "uncertain": [],
        "latency_crossings": LATENCY,
    }
    case.update(extra or {})
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "case.json").write_text(case_json(case))
    with open(out / "stream.txt", "w") as stream:
        stream.writelines(stream_lines(traffic.fast, traffic.pairs()))
    with open(out / "expected.txt", "w") as file:
        for n, label, words in lines:
            file.write(f"{n} {label} " + " ".join(f"{w:016x}" for w in words) + "\n")
    if deferred:
        with open(out / "deferred.txt", "w") as file:
            for n, label, words in deferred:
                file.write(f"{n} {label} " + " ".join(f"{w:016x}" for w in words) + "\n")
    cal = default_calibration_table()
    geo = default_geometry_table()
    write_table_hex(out / "calib.hex", [cal, cal], 18, command=None)
    write_table_hex(out / "geometry.hex", [geo, geo], 31, command=None)
    (out / "host.json").write_text(json.dumps(plan.json(), indent=1) + "\n")
    return case


def default_tables():
    return toplevel.TableVersions(default_calibration_table(), default_geometry_table())


HOST_TIMING = {"host_clock": {"ppm": -45.0, "drift_ns": 2.0, "drift_period": 48, "insertion_ns": 5.0},
               "host_stall": {"rx_per_mille": 60, "rx_longest": 12, "tx_per_mille": 60, "tx_longest": 12,
                              "seed": 3}}


def registers_case(out, seed=1):
    """Every register class read and written after lock, with the data path checked throughout."""
    traffic = Traffic(START + 340, seed)
    for n in (600, 601, 602):
        traffic.command(n, FAST_UNKNOWN)
    tables = default_tables()
    plan = HostPlan()

    # registers that follow the crossing, each alone with nothing queued ahead of it
    for crossing in (START, START + 6):
        plan.at(crossing)
        plan.read(BX, f"BX at crossing {crossing}",
                  ok(between=[int(traffic.bx[crossing]), int(traffic.bx[crossing + 2])]))
        plan.read(TAG_HIGH, "TAG_HIGH", ok(0))
    plan.at(START + 12)

    # host registers
    plan.read(ID, "ID", ok(ID_VALUE))
    plan.read(BUILD, "BUILD", ok())
    plan.read(SCRATCH, "SCRATCH after configuration", ok(0))
    plan.write(SCRATCH, 0x5A5AA5A5, "SCRATCH write", ok())
    plan.read(SCRATCH, "SCRATCH read back", ok(0x5A5AA5A5))
    plan.read(CLOCK_STATUS, "CLOCK_STATUS", ok(0x0007001F))
    plan.read(LINK_SUMMARY, "LINK_SUMMARY", ok(0x0000FFFF))
    plan.write(ID, 0, "ID write", status(packets.READ_ONLY))
    plan.read(BRIDGE_ERRORS, "BRIDGE_ERRORS", ok(0))
    plan.write(BRIDGE_ERRORS, 0, "BRIDGE_ERRORS clear", ok())
    plan.write(RESET_REQUEST, 0, "RESET_REQUEST of no domain", ok())

    # reference domain
    plan.read(TIMING_STATUS, "TIMING_STATUS", ok(1, 0xFFFFFF0F))
    plan.read(FC_UNKNOWN, "FC_UNKNOWN after three unknown commands", ok(3))
    plan.write(FC_UNKNOWN, 0, "FC_UNKNOWN clear", ok())
    plan.read(FC_UNKNOWN, "FC_UNKNOWN cleared", ok(0))
    plan.read(FC_CONTROL, "FC_CONTROL", ok(0))
    plan.write(FC_CONTROL, 0xFFFFFFFE, "FC_CONTROL unlisted bits", ok())
    plan.read(FC_CONTROL, "FC_CONTROL ignores unlisted bits", ok(0))
    plan.write(TIMING_STATUS, 1, "TIMING_STATUS write", status(packets.READ_ONLY))
    plan.write(FC_ISSUE, 0x3E, "FC_ISSUE of an unknown code", ok())
    plan.read(toplevel.table_address("calibration", 0, 48), "calibration cell 48", status(packets.BAD_ADDRESS))

    # receivers, one module of each side
    for module in (1, 6):
        side = f"module {module}"
        plan.read(rx_address(module, LINK_STATUS), f"LINK_STATUS {side}", ok(0xF, 0xFFFFFF8F))
        plan.read(rx_address(module, CRC_ERRORS), f"CRC_ERRORS {side}", ok(0))
        plan.read(rx_address(module, RETRAINS), f"RETRAINS {side}", ok(0))
        plan.read(rx_address(module, HEADER_MISMATCHES), f"HEADER_MISMATCHES {side}", ok(0))
        plan.read(rx_address(module, FRAMES), f"FRAMES {side}", ok(at_least=200))
        plan.write(rx_address(module, FRAMES), 0, f"FRAMES {side} clear", ok())
        plan.read(rx_address(module, FRAMES), f"FRAMES {side} after the clear", ok(at_most=40))
        for pair in range(3):
            plan.read(rx_address(module, PAIR_SETTING + pair), f"PAIR_SETTING {side} pair {pair}",
                      ok(0, 0xFFE0FC80))
        plan.write(rx_address(module, LINK_CONTROL), 0, f"LINK_CONTROL {side} without retrain", ok())
        plan.write(rx_address(module, LINK_STATUS), 0, f"LINK_STATUS {side} write", status(packets.READ_ONLY))

    # core
    plan.read(CORE_STATUS, "CORE_STATUS", ok(0x5))
    plan.read(MODULE_ENABLE, "MODULE_ENABLE", ok(0xFF))
    plan.write(MODULE_ENABLE, 0xFFFFFFFF, "MODULE_ENABLE unlisted bits", ok())
    plan.read(MODULE_ENABLE, "MODULE_ENABLE read back", ok(0xFF))
    plan.read(SEED_THRESHOLD, "SEED_THRESHOLD", ok(100))
    plan.write(SEED_THRESHOLD, 0xFFFC0064, "SEED_THRESHOLD with unlisted bits", ok())
    plan.read(SEED_THRESHOLD, "SEED_THRESHOLD read back", ok(100))
    plan.read(TABLE_REFUSED, "TABLE_REFUSED", ok(0))
    for address, name in ((OVERFLOWS, "OVERFLOWS"), (CAPS, "CAPS"), (DROPPED_CELLS, "DROPPED_CELLS")):
        plan.read(address, name, ok())
        plan.write(address, 0, f"{name} clear", ok())
    plan.read(slot_mismatches(3), "SLOT_MISMATCHES module 3", ok())
    plan.write(slot_mismatches(3), 0, "SLOT_MISMATCHES module 3 clear", ok())
    plan.read(slot_mismatches(3), "SLOT_MISMATCHES module 3 after the clear", ok(0))
    plan.write(CORE_STATUS, 0, "CORE_STATUS write", status(packets.READ_ONLY))

    # table entries of the inactive version, which traffic never sees
    cal_address = toplevel.table_address("calibration", 2, 5)
    geo_address = toplevel.table_address("geometry", 6, 40)
    row, col, x, y = unpack_entry(int(default_geometry_table()[6, 40]))
    plan.read(cal_address, "calibration entry", ok(int(default_calibration_table()[2, 5])))
    plan.write(cal_address, 0xFFFC0000 | 0x2A5A5, "calibration entry write", ok())
    plan.read(cal_address, "calibration entry read back", ok(0x2A5A5))
    plan.write(geo_address, 0x80000000 | pack_entry(row, col, x ^ 0x40, y), "geometry entry write", ok())
    plan.read(geo_address, "geometry entry read back", ok(pack_entry(row, col, x ^ 0x40, y)))

    # transmitter
    plan.read(TX_STATUS, "TX_STATUS", ok(1))
    plan.read(NOT_DELIVERED, "NOT_DELIVERED", ok())
    plan.write(NOT_DELIVERED, 0, "NOT_DELIVERED clear", ok())
    plan.read(NOT_DELIVERED, "NOT_DELIVERED after the clear", ok(0))
    plan.write(TX_STATUS, 0, "TX_STATUS write", status(packets.READ_ONLY))

    # spy control and windows
    plan.read(SPY_CONTROL, "SPY_CONTROL", ok(ARMED))
    plan.read(SPY_STATUS, "SPY_STATUS not frozen", ok(0, 0x1))
    plan.block_read(toplevel.INPUT_SPY_BASE, 16, "input spy while armed", ok())
    plan.block_read(toplevel.OUTPUT_SPY_BASE, 64, "output spy while armed", ok())
    plan.write(SPY_CONTROL, 0, "disarm", ok())
    plan.read(SPY_CONTROL, "SPY_CONTROL disarmed", ok(0))
    spy_words = [0x01234567 * (k + 1) & 0xFFFFFFFF for k in range(11)] + [0xFFFFFFFF] + [0xFFFFFFFF] * 4
    index, module = 9, 3
    address = toplevel.input_spy_address(index, module, 0)
    plan.block_write(address, spy_words, "input spy load while disarmed", ok())
    plan.block_read(address, 16, "input spy read back", ok(words=spy_words[:11] + [0x800000FF] + [0] * 4))
    plan.block_write(toplevel.OUTPUT_SPY_BASE, [0, 0], "output spy write", status(packets.READ_ONLY))
    plan.write(SPY_CONTROL, ARMED, "re-arm", ok())
    plan.read(SPY_CONTROL, "SPY_CONTROL armed again", ok(ARMED))

    # bad addresses and blocks outside the windows
    for address in (0x0007, 0x0107, 0x0209, 0x0502, 0x0607, 0x0700, 0x1400, 0x2000, 0xE000):
        plan.read(address, f"read of 0x{address:04X}", status(packets.BAD_ADDRESS))
    plan.write(0x0700, 1, "write of 0x0700", status(packets.BAD_ADDRESS))
    plan.block_read(SCRATCH, 2, "block read of host registers", status(packets.BAD_ADDRESS))
    plan.block_read(0xDFFF, 2, "block read past the output spy", status(packets.BAD_ADDRESS))
    plan.block_write(0x7FFF, [0, 0], "block write from below the input spy", status(packets.BAD_ADDRESS))

    # write-only registers read as zero
    for address, name in ((RESET_REQUEST, "RESET_REQUEST"), (FC_ISSUE, "FC_ISSUE"), (TABLE_COMMIT, "TABLE_COMMIT"),
                          (rx_address(1, LINK_CONTROL), "LINK_CONTROL module 1")):
        plan.read(address, f"{name} read", ok(0))
    plan.read(FC_UNKNOWN, "FC_UNKNOWN after the issued unknown code", ok(1))
    plan.read(rx_address(1, FRAMES), "FRAMES module 1 keeps counting", ok(at_least=60))

    lines = expected_lines(traffic, tables, CHECK_FROM, traffic.crossings - 1)
    extra = dict(HOST_TIMING)
    return write_case(out, "registers", traffic, lines, plan, seed, extra)


def busiest_cells(traffic, first, last, count):
    """(module, cell) pairs with energy in the most crossings of first to last."""
    hits = (traffic.codes[first:last + 1] > 0).sum(axis=0)
    order = np.argsort(-hits, axis=None, kind="stable")[:count]
    return [tuple(int(v) for v in np.unravel_index(i, hits.shape)) for i in order]


def table_update_case(out, seed=1):
    """New calibration and geometry entries committed in mid-traffic; the switch is checked word for word."""
    traffic = Traffic(START + 160, seed)
    tables = default_tables()
    commit = START + 80
    window = (commit - 10, commit + 10)
    plan = HostPlan().at(START)
    plan.read(CORE_STATUS, "CORE_STATUS ready before the update", ok(0x5))

    # entries of the inactive version
    cells = busiest_cells(traffic, window[0], window[1], 16)
    calibration = default_calibration_table()
    geometry = default_geometry_table()
    for module, cell in cells:
        value = int(calibration[module, cell])
        value = min((value >> 8) * 3 // 2, 0x3FF) << 8 | (value & 0xFF)
        tables.write_calibration(module, cell, value)
        plan.write(toplevel.table_address("calibration", module, cell), value,
                   f"calibration module {module} cell {cell}", ok())
    for module, cell in cells[:6]:
        row, col, x, y = unpack_entry(int(geometry[module, cell]))
        value = pack_entry(row, col, min(x + 40, 0xFFF), max(y - 40, 0))
        tables.write_geometry(module, cell, value)
        plan.write(toplevel.table_address("geometry", module, cell), value,
                   f"geometry module {module} cell {cell}", ok())
    for module, cell in cells[::5]:
        address = toplevel.table_address("calibration", module, cell)
        plan.read(address, f"calibration module {module} cell {cell} read back", ok(tables.read(address)))
    module, cell = cells[1]
    address = toplevel.table_address("geometry", module, cell)
    plan.read(address, f"geometry module {module} cell {cell} read back", ok(tables.read(address)))

    # commit, then a write and a commit straight after it
    plan.at(commit)
    plan.write(TABLE_COMMIT, 1, "TABLE_COMMIT", ok(), steady=True)
    address = toplevel.table_address("calibration", *cells[0])
    plan.write(address, 0x100, "table write straight after the commit", status(packets.REFUSED), steady=True)
    plan.write(TABLE_COMMIT, 1, "commit during the drain", status(packets.REFUSED), steady=True)
    plan.read(CORE_STATUS, "CORE_STATUS during the drain: version 1, not ready", ok(0x3), steady=True)
    plan.read(address, "table read during the drain", status(packets.REFUSED), steady=True)
    plan.read(TABLE_REFUSED, "TABLE_REFUSED counts the write and the commit", ok(2))

    # busy for about 36 crossings, then the old version holds the new entries and takes writes again
    for delay in range(28, TABLE_BUSY_CROSSINGS + 8, 4):
        plan.at(commit + delay)
        plan.read(CORE_STATUS, f"CORE_STATUS {delay} crossings after the commit",
                  ok(0x3) if delay <= TABLE_BUSY_CROSSINGS - 6 else ok(0x3, 0xFFFFFFFB))
    plan.at(commit + TABLE_BUSY_CROSSINGS + 8)
    plan.read(CORE_STATUS, "CORE_STATUS after the refresh", ok(0x7))
    tables.commit(window[1] + 1)
    plan.read(address, "refreshed inactive entry", ok(tables.read(address)))
    plan.write(address, 0x100, "table write after the refresh", ok())
    plan.read(address, "table write after the refresh read back", ok(0x100))
    plan.write(TABLE_REFUSED, 0, "TABLE_REFUSED clear", ok())
    plan.read(TABLE_REFUSED, "TABLE_REFUSED cleared", ok(0))

    # one line per version in the window
    _, _, cal_versions, geo_versions = tables.commits[0]
    deferred = []
    changed = 0
    for n in range(window[0], window[1] + 1):
        old, _ = toplevel.run_crossing(traffic.codes[n], traffic.valid[n], cal_versions, geo_versions,
                                       DEFAULT_T_SEED, traffic.bx[n], 0)
        new, _ = toplevel.run_crossing(traffic.codes[n], traffic.valid[n], cal_versions, geo_versions,
                                       DEFAULT_T_SEED, traffic.bx[n], 1)
        deferred += [(n, "O", old), (n, "N", new)]
        changed += old[1:] != new[1:]
    if changed < (window[1] - window[0] + 1) * 3 // 4:
        raise ValueError(f"the new tables change only {changed} crossings of the window")
    lines = [line for line in expected_lines(traffic, tables, CHECK_FROM, traffic.crossings - 1)
             if not window[0] <= line[0] <= window[1]]
    plan.checks.append({"kind": "deferred", "label": "table version switch", "from": window[0], "to": window[1],
                        "order": ["O", "N"]})
    extra = dict(HOST_TIMING, deferred=[list(window)])
    return write_case(out, "table_update", traffic, lines, plan, seed, extra, deferred)


def spy_reads(plan, source, label, base, stride, reads):
    """Block reads of spy entries relative to the newest one of a SPY_STATUS read: (entry offset, first word, count)."""
    packets_read = []
    for offset, first, count in reads:
        patch = {"packet": source, "shift": 4, "mask": 0x7F, "offset": offset, "scale": stride, "base": base + first}
        packets_read.append(plan.block_read(base + first, count, f"{label} entry {offset:+d} words {first} to "
                                                                  f"{first + count - 1}", ok(), address_from=patch))
    return packets_read


def spy_freeze_case(out, seed=1):
    """A spy-freeze command freezes both spies (cause 1), then a lost link freezes them again (cause 3)."""
    traffic = Traffic(START + 420, seed)
    command = START + 2
    rearm = START + 170
    lost = rearm + 140
    traffic.command(command, FAST_SPY_FREEZE)
    traffic.link_down(5, lost)
    tables = default_tables()
    plan = HostPlan().at(command + 6)

    # Command freeze: two output entries, one with its empty halves, and two
    # modules of the newest input entry. The bridge moves about one byte every
    # four clocks in a block, so the reads are kept short. Which crossings the
    # output entries near the newest index hold is not specified, so the two
    # read lie 20 crossings back, where any capture order has written them.
    first = plan.read(SPY_STATUS, "SPY_STATUS after the freeze command", ok(1 | CAUSE_COMMAND << 1, 0xF))
    plan.read(SPY_CONTROL, "SPY_CONTROL while frozen", ok(ARMED))
    outputs = spy_reads(plan, first, "command freeze, output spy", toplevel.OUTPUT_SPY_BASE,
                        toplevel.OUTPUT_SPY_STRIDE, [(-20, 0, 64), (-19, 0, 34)])
    inputs = spy_reads(plan, first, "command freeze, input spy", toplevel.INPUT_SPY_BASE,
                       toplevel.SPY_CROSSING_STRIDE, [(0, 96, 32)])
    plan.read(SPY_STATUS, "SPY_STATUS unchanged after the reads", ok(same_as=first))
    # A command in the word of crossing k reaches the core with the strobe of
    # crossing k + 1, or of k + 2 as crossing zero does, and the core reads
    # crossing n in its crossing n + 3.
    newest = [command - 2, command - 1]
    plan.checks.append({"kind": "output_spy", "label": "command freeze, output spy", "status": first,
                        "reads": outputs, "cause": CAUSE_COMMAND, "newest": newest, "entries": 2})
    plan.checks.append({"kind": "input_spy", "label": "command freeze, input spy", "status": first,
                        "reads": inputs, "cause": CAUSE_COMMAND, "newest": newest, "modules": 2})

    # re-arm, capture all 128 entries again, then the link of module 5 stops
    plan.at(rearm)
    plan.write(SPY_CONTROL, 0, "disarm", ok())
    plan.write(SPY_CONTROL, ARMED, "re-arm", ok())
    plan.at(rearm + 4)
    plan.read(SPY_STATUS, "SPY_STATUS capturing again", ok(0, 0x1))
    plan.at(lost + 6)
    second = plan.read(SPY_STATUS, "SPY_STATUS after the lost link", ok(1 | CAUSE_LINK << 1, 0xF))
    module = toplevel.SPY_MODULE_STRIDE * 5
    inputs = spy_reads(plan, second, "link freeze, input spy", toplevel.INPUT_SPY_BASE, toplevel.SPY_CROSSING_STRIDE,
                       [(0, 64, 64), (-1, module, 12), (1, module, 12)])
    plan.checks.append({"kind": "input_spy", "label": "link freeze, input spy", "status": second,
                        "reads": inputs, "cause": CAUSE_LINK, "newest": [lost, lost], "modules": 6,
                        "invalid": [[5, lost, traffic.crossings - 1]]})

    lines = expected_lines(traffic, tables, CHECK_FROM, traffic.crossings - 1)
    extra = dict(HOST_TIMING, host_stall=dict(HOST_TIMING["host_stall"], rx_per_mille=20, tx_per_mille=20))
    return write_case(out, "spy_freeze", traffic, lines, plan, seed, extra)


def window_lines(traffic, tables, first, last, windows, t_seed=DEFAULT_T_SEED):
    """Expected lines where modules of uncertain windows may be valid or not, one line per valid mask.

    Bit j of a label's index is the valid bit of the j-th module whose window
    covers the crossing, as the testbench reads the labels.
    """
    lines = []
    for n in range(first, last + 1):
        open_modules = [w["module"] for w in windows if w["from"] <= n <= w["to"]]
        valid = list(traffic.valid[n])
        for index in range(1 << len(open_modules)):
            for j, m in enumerate(open_modules):
                valid[m] = bool(index >> j & 1)
            lines.append((n, chr(ord("A") + index),
                          tables.words(n, traffic.codes[n], valid, t_seed, traffic.bx[n])))
    return lines


def spy_enable_case(out, seed=1):
    """Disabled modules whose links die never freeze the spies; an enabled one does (cause 3)."""
    traffic = Traffic(START + 190, seed)
    disable = START
    dead = START + 20
    enable = START + 40
    lost = START + 70
    tables = default_tables()

    # modules 5 to 7 disabled, 6 and 7 then unconnected, 5 enabled again and its link lost
    traffic.valid[disable:, 5:8] = False
    traffic.valid[enable:lost, 5] = True
    for module in (6, 7):
        traffic.down[dead:, module] = True
        traffic.events.append({"type": "link_down", "module": module, "from": dead, "to": traffic.crossings - 1})
    traffic.link_down(5, lost)

    # A register write reaches the core within a few crossings, so each module's
    # valid bit may change anywhere in those crossings, once.
    reach = 6
    windows = [{"module": m, "from": disable - 3, "to": disable + reach, "order": "BA"} for m in (6, 7)]
    windows.append({"module": 5, "from": disable - 3, "to": enable + reach, "order": "BAB",
                    "invalid_by": disable + reach})

    plan = HostPlan().at(disable)
    plan.write(MODULE_ENABLE, 0x1F, "modules 5 to 7 disabled", ok(), steady=True)
    plan.read(MODULE_ENABLE, "MODULE_ENABLE", ok(0x1F))
    for crossing in (dead + 6, dead + 14):
        plan.at(crossing)
        plan.read(SPY_STATUS, f"SPY_STATUS at crossing {crossing}, still capturing",
                  ok(0, 0x1, field_between=[16, 0xFFFF, int(traffic.bx[crossing - 5]), int(traffic.bx[crossing - 1])]),
                  steady=True)
    plan.at(enable)
    plan.write(MODULE_ENABLE, 0x3F, "module 5 enabled again", ok(), steady=True)
    plan.at(lost - 6)
    plan.read(SPY_STATUS, "SPY_STATUS before the enabled link is lost", ok(0, 0x1))
    plan.at(lost + 6)
    frozen = plan.read(SPY_STATUS, "SPY_STATUS after the enabled link is lost", ok(1 | CAUSE_LINK << 1, 0xF))
    module = toplevel.SPY_MODULE_STRIDE * 4
    inputs = spy_reads(plan, frozen, "enabled link lost, input spy", toplevel.INPUT_SPY_BASE,
                       toplevel.SPY_CROSSING_STRIDE, [(0, module, 32), (-1, module, 32)])
    plan.checks.append({"kind": "input_spy", "label": "enabled link lost, input spy", "status": frozen,
                        "reads": inputs, "cause": CAUSE_LINK, "newest": [lost, lost], "modules": 4,
                        "invalid": [[5, lost, traffic.crossings - 1]]})

    # the bridge clock at the short end of its insertion delay (1 ns)
    lines = window_lines(traffic, tables, CHECK_FROM, traffic.crossings - 1, windows)
    extra = dict(HOST_TIMING, uncertain=windows, host_clock=dict(HOST_TIMING["host_clock"], insertion_ns=1.0))
    return write_case(out, "spy_enable", traffic, lines, plan, seed, extra)


def playback_case(out, seed=1):
    """A register freeze, modules of three entries loaded by block writes, and a playback checked word for word."""
    traffic = Traffic(START + 410, seed)
    # captured crossings must all come after the lock bound
    freeze = START + 130
    play = freeze + 100
    window = (play - 10, play + 128 + 30)
    tables = default_tables()
    plan = HostPlan().at(freeze)
    plan.write(SPY_CONTROL, ARMED | FREEZE, "freeze by register", ok(), steady=True)
    plan.at(freeze + 3)
    frozen = plan.read(SPY_STATUS, "SPY_STATUS after the register freeze", ok(1 | CAUSE_REGISTER << 1, 0xF))

    # Loads: module 0 of the oldest entry, modules 2 (invalid) and 3 of the
    # newest, and module 7 of the one before it, each from a busy crossing.
    generator = CrossingGenerator(seed + 2000)
    loads = []
    for offset, modules, invalid in ((1, [0], []), (0, [2, 3], [2]), (-1, [7], [])):
        codes = generator.crossing("busy").codes
        valid = [m not in invalid for m in range(MODULES)]
        block = toplevel.spy_load(codes[None], [valid], [0x1234 + offset])[0]
        first = toplevel.SPY_MODULE_STRIDE * modules[0]
        words = block[first:toplevel.SPY_MODULE_STRIDE * modules[-1] + toplevel.SPY_WORDS_PER_MODULE]
        patch = {"packet": frozen, "shift": 4, "mask": 0x7F, "offset": offset, "scale": 128,
                 "base": toplevel.INPUT_SPY_BASE + first}
        loads.append(plan.block_write(toplevel.INPUT_SPY_BASE + first, words,
                                      f"spy load entry {offset:+d} modules {modules}", ok(), address_from=patch,
                                      steady=True))
        if offset == 0:
            plan.block_read(toplevel.INPUT_SPY_BASE + first, len(words), f"spy load entry {offset:+d} read back",
                            ok(words=words), address_from=patch)
    status_read = plan.read(SPY_STATUS, "SPY_STATUS before the playback", ok(same_as=frozen))

    plan.at(play)
    start = plan.write(SPY_CONTROL, ARMED | PLAYBACK, "playback start", ok(), steady=True)
    plan.at(play + 4)
    plan.read(SPY_CONTROL, "SPY_CONTROL during the playback", ok(PLAYBACK, PLAYBACK))
    plan.block_write(toplevel.INPUT_SPY_BASE, [0], "spy load during the playback", status(packets.REFUSED))
    plan.at(window[1] + 1)
    plan.read(SPY_CONTROL, "SPY_CONTROL after the playback", ok(0, PLAYBACK))
    plan.read(SPY_STATUS, "SPY_STATUS still frozen after the playback", ok(same_as=frozen))

    # the core reads crossing n in its crossing n + 3, and the write takes up to two crossings to arrive
    plan.checks.append({"kind": "input_spy", "label": "register freeze, input spy", "status": frozen, "reads": [],
                        "cause": CAUSE_REGISTER, "newest": [freeze - 3, freeze - 1], "modules": 0})
    plan.checks.append({"kind": "playback", "label": "playback", "status": status_read, "loads": loads,
                        "start": start, "from": window[0], "to": window[1]})
    lines = expected_lines(traffic, tables, CHECK_FROM, traffic.crossings - 1)
    extra = dict(HOST_TIMING, deferred=[list(window)])
    return write_case(out, "playback", traffic, lines, plan, seed, extra)


# Request end to the first due time of a sweep, in ps. The reset request lasts
# four reference clocks from mid-cycle, and each domain releases its reset a
# few of its own clocks later (rx and tx after the gearing start-up).
REQUEST_CLOCKS = 4
REQUEST_END_PS = REF_PS // 2 + REQUEST_CLOCKS * REF_PS
HOST_PERIOD_PS = 16667
SWEEP_STEP_PS = HOST_PERIOD_PS // 4
SWEEP_STEPS = {"ref": 24, "core": 24, "tx": 24, "rx_left": 24, "rx_right": 24, "host": 6}
SWEEP_SPACING = 9
# The windows are placed where each domain's release falls, about 100 ns wide.
SWEEP_START_PS = {"ref": -120000, "core": -167000, "tx": 735000, "rx_left": 645000, "rx_right": 645000,
                  "host": -100000}
HOLD_CLOCKS = 60

# Writes whose last byte comes from about 350 ns before to 50 ns after a core
# reset asserts; the reset lasts 1 us, so every step ends inside it.
ASSERT_STEPS = 24
ASSERT_START_PS = -470000
ASSERT_CLOCKS = 40
ASSERT_SPACING = 10


def reset_event(domain, crossing, clocks=REQUEST_CLOCKS):
    return {"type": "reset", "domain": domain, "crossing": crossing, "clocks": clocks, "phase": 0}


class DomainProbe:
    """A register of one domain whose write is seen in a later read, and what the read returns."""

    def __init__(self, domain):
        self.domain = domain
        self.step = 0

    def prepare(self, plan):
        """Reads that the later expectations refer to; returns a packet or None."""
        return None

    def carried_out(self):
        return ok()

    def write(self, plan, label, expect, **options):
        raise NotImplementedError

    def read_back(self, plan, label, write, before):
        raise NotImplementedError


class RefProbe(DomainProbe):
    # FC_CONTROL bit 0; every ref reset clears it again
    def write(self, plan, label, expect, **options):
        return plan.write(FC_CONTROL, 1, label, expect, **options)

    def read_back(self, plan, label, write, before):
        return plan.read(FC_CONTROL, label, {"after": write, "cases": {"0": ok(1), "1": ok(0)}})


class CoreProbe(DomainProbe):
    # a calibration entry of the inactive version, which a core reset keeps
    address = toplevel.table_address("calibration", 4, 17)

    def __init__(self, domain):
        super().__init__(domain)
        self.initial = int(default_calibration_table()[4, 17])
        self.value = self.initial

    def write(self, plan, label, expect, **options):
        self.step += 1
        self.value = (self.initial + 0x100 * self.step) & 0x3FFFF
        return plan.write(self.address, self.value, label, expect, **options)

    def read_back(self, plan, label, write, before):
        refused = ok(self.initial) if before is None else ok(same_as=before)
        return plan.read(self.address, label, {"after": write, "cases": {"0": ok(self.value), "1": refused}})


class CounterProbe(DomainProbe):
    # a counter that only a write clears: NOT_DELIVERED, or FRAMES while the side retrains
    def __init__(self, domain, address):
        super().__init__(domain)
        self.address = address

    def prepare(self, plan):
        # the counter has counted, so a clear shows
        return plan.read(self.address, f"{self.domain} counter before", ok(at_least=100))

    def write(self, plan, label, expect, **options):
        return plan.write(self.address, 0, label, expect, **options)

    def read_back(self, plan, label, write, before):
        return plan.read(self.address, label, {"after": write, "cases": {"0": ok(at_most=2),
                                                                          "1": ok(not_below=before)}})


class TxProbe(DomainProbe):
    # A tx reset clears every tx register, so a write leaves no trace. A read
    # straight after the release must find the crossing counts not yet loaded.
    address = TX_STATUS

    def write(self, plan, label, expect, **options):
        return plan.read(TX_STATUS, label, expect, **options)

    def carried_out(self):
        return ok(0, 0xFFFFFFFE)

    def read_back(self, plan, label, write, before):
        return plan.read(TX_STATUS, label, ok(1))


class HostProbe(DomainProbe):
    # SCRATCH; a host reset may clear it
    def write(self, plan, label, expect, **options):
        self.step += 1
        self.previous = getattr(self, "value", 0)
        self.value = 0x600D0000 + self.step
        return plan.write(SCRATCH, self.value, label, expect, **options)

    def read_back(self, plan, label, write, before):
        return plan.read(SCRATCH, label, {"after": write, "cases": {
            "0": ok(self.value), "1": {"any": [ok(0), ok(self.previous)]}}})


def probe_for(domain):
    if domain == "ref":
        return RefProbe(domain)
    if domain == "core":
        return CoreProbe(domain)
    if domain == "tx":
        return TxProbe(domain)
    if domain in ("rx_left", "rx_right"):
        return CounterProbe(domain, rx_address(0 if domain == "rx_left" else 5, FRAMES))
    return HostProbe(domain)


def register_resets_case(out, seed=1):
    """Accesses to every domain held in reset, and sweeps of accesses across the end of its reset."""
    # ref, core, tx and host need no lock; rx counters count only in lock
    order = []
    start = 100
    for domain in ("ref", "core", "tx", "host", "rx_left", "rx_right"):
        if domain.startswith("rx"):
            start = max(start, START)
        order.append((domain, start))
        start += 20 + SWEEP_SPACING * SWEEP_STEPS[domain] + 6
    traffic = Traffic(start + 6, seed)
    plan = HostPlan()
    for domain, start in order:
        probe = probe_for(domain)
        plan.at(start - 4)
        before = probe.prepare(plan)

        # held in reset: refused, and never carried out later
        traffic.events.append(reset_event(domain, start, HOLD_CLOCKS))
        plan.at(start, REQUEST_END_PS - REQUEST_CLOCKS * REF_PS + 300000)
        if domain == "host":
            # the bridge itself is in reset, so the packet waits in the chip and is read after the release
            plan.write(SCRATCH, 0x0BAD0001, "SCRATCH sent while the host domain is in reset",
                       ok(read_after_release="host"), steady=True)
            plan.at(start + 12)
            plan.read(SCRATCH, "SCRATCH after the host reset", ok(0x0BAD0001))
            probe.value = 0x0BAD0001
        else:
            write = probe.write(plan, f"{domain} write in reset", status(packets.TARGET_RESET), steady=True)
            plan.read(probe.address if hasattr(probe, "address") else FC_CONTROL, f"{domain} read in reset",
                      status(packets.TARGET_RESET), steady=True)
            plan.at(start + 14)
            after = probe.read_back(plan, f"{domain} after the reset", write, before)

        # Sweep: one reset per step, the access due a quarter of a bridge clock
        # later each time. Each read-back gives the value the next step starts from.
        writes, resets = [], []
        if domain != "host":
            before = after
        for step in range(SWEEP_STEPS[domain]):
            crossing = start + 20 + SWEEP_SPACING * step
            resets.append(crossing)
            traffic.events.append(reset_event(domain, crossing))
            plan.at(crossing, REQUEST_END_PS + SWEEP_START_PS[domain] + step * SWEEP_STEP_PS)
            write = probe.write(plan, f"{domain} sweep step {step}",
                                {"any": [status(packets.TARGET_RESET), probe.carried_out()]}, steady=True)
            writes.append(write)
            plan.at(crossing + 6)
            before = probe.read_back(plan, f"{domain} sweep step {step} read back", write, before)
        plan.checks.append({"kind": "sweep", "label": f"{domain} reset release", "domain": domain,
                            "packets": writes, "resets": resets, "switch": domain != "host"})

    # The host never stalls a request here, so that each step is read at the time it is due.
    for packet in plan.packets:
        packet["steady"] = True
    traffic.events.sort(key=lambda event: event["crossing"])
    extra = dict(HOST_TIMING, check_to=-1)
    return write_case(out, "register_resets", traffic, [], plan, seed, extra)


def write_interrupted_case(out, seed=1):
    """Core resets that come during a table write: a write answered 0 was carried out, one answered 1 never is."""
    start = 100
    traffic = Traffic(start + ASSERT_SPACING * ASSERT_STEPS + 10, seed)
    plan = HostPlan().at(start - 10)

    # the core keeps its tables over a reset, so the entry read afterwards shows whether the write was done
    probe = CoreProbe("core")
    before = plan.read(probe.address, "core entry before the resets", ok(probe.initial))
    writes, resets = [], []
    for step in range(ASSERT_STEPS):
        crossing = start + ASSERT_SPACING * step
        resets.append(crossing)
        traffic.events.append(reset_event("core", crossing, ASSERT_CLOCKS))
        plan.at(crossing - 1, CROSSING_PS + REF_PS // 2 + ASSERT_START_PS + step * HOST_PERIOD_PS)
        write = probe.write(plan, f"core write as the reset comes, step {step}",
                            {"any": [status(packets.TARGET_RESET), ok()]})
        writes.append(write)
        plan.at(crossing + 6)
        before = probe.read_back(plan, f"core write as the reset comes, step {step}, read back", write, before)
    plan.checks.append({"kind": "sweep", "label": "core reset during a write", "domain": "core", "edge": "assert",
                        "packets": writes, "resets": resets, "switch": True})
    for packet in plan.packets:
        packet["steady"] = True
    extra = dict(HOST_TIMING, check_to=-1, lock_by=traffic.crossings - 1)
    return write_case(out, "write_interrupted", traffic, [], plan, seed, extra)


def clock_stopped_case(out, seed=1):
    """The reference stops for 30 crossings: every target but the host answers status 1, never a timeout."""
    stop, back = 110, 140
    traffic = Traffic(back + 40, seed)
    plan = HostPlan().at(stop - 6)
    plan.read(CLOCK_STATUS, "CLOCK_STATUS with the reference", ok(0x0007001F))
    address = toplevel.table_address("calibration", 6, 30)
    initial = int(default_calibration_table()[6, 30])

    # Every PLL loses lock and every domain but the host is held in reset;
    # gearing ready is left out, because its sequencer stops with the reference.
    plan.at(stop + 4)
    plan.read(CLOCK_STATUS, "CLOCK_STATUS without the reference: PLLs unlocked, rx, core and tx in reset",
              ok(0x00001E00, 0x00001E1F))
    plan.read(CLOCK_STATUS, "CLOCK_STATUS without the reference: ref domain held in reset", ok(0x100, 0x100))
    plan.read(TIMING_STATUS, "ref register without the reference", status(packets.TARGET_RESET))
    plan.read(rx_address(2, LINK_STATUS), "rx left register without the reference", status(packets.TARGET_RESET))
    plan.read(rx_address(6, LINK_STATUS), "rx right register without the reference",
              status(packets.TARGET_RESET))
    plan.read(CORE_STATUS, "core register without the reference", status(packets.TARGET_RESET))
    plan.write(address, initial ^ 0x100, "table write without the reference", status(packets.TARGET_RESET))
    plan.read(TX_STATUS, "tx register without the reference", status(packets.TARGET_RESET))
    plan.write(SCRATCH, 0xC10C57, "SCRATCH without the reference", ok())
    plan.read(SCRATCH, "SCRATCH read back", ok(0xC10C57))
    plan.read(SPY_CONTROL, "SPY_CONTROL without the reference", ok(ARMED))

    # back after the PLLs lock and the gearing starts again
    plan.at(back + 16)
    plan.read(CLOCK_STATUS, "CLOCK_STATUS with the reference back", ok(0x0007001F))
    plan.read(TIMING_STATUS, "ref register with the reference back", ok(0, 0xFFFFFF0E))
    plan.read(rx_address(2, LINK_STATUS), "rx left register with the reference back", ok(0, 0xFFFFFF80))
    plan.read(rx_address(6, LINK_STATUS), "rx right register with the reference back", ok(0, 0xFFFFFF80))
    plan.read(CORE_STATUS, "core register with the reference back", ok(0, 0xFFFFFFF8))
    plan.read(address, "table entry, the write was never carried out", ok(initial))
    plan.read(TX_STATUS, "tx register with the reference back", ok(0, 0xFFFFFFFE))

    extra = dict(HOST_TIMING, check_to=-1, lock_by=traffic.crossings - 1, ref_stop=[stop, back - 1])
    return write_case(out, "clock_stopped", traffic, [], plan, seed, extra)


BUILDERS = {"registers": registers_case, "register_resets": register_resets_case,
            "write_interrupted": write_interrupted_case, "clock_stopped": clock_stopped_case,
            "table_update": table_update_case, "spy_freeze": spy_freeze_case, "spy_enable": spy_enable_case,
            "playback": playback_case}


# Table entries whose low address byte equals that of a core counter: modules
# 0 and 4, cells 4 to 7 (TABLE_REFUSED to DROPPED_CELLS) and 16 to 23
# (SLOT_MISMATCHES), in both tables.
COUNTER_CELLS = (4, 5, 6, 7) + tuple(range(16, 24))


def table_entries_case(out, seed=1):
    """Writes of table entries that share a low address byte with a counter leave every counter as it was."""
    commit_first = START + 12
    commit_second = commit_first + TABLE_BUSY_CROSSINGS + 16
    quiet_from = commit_second + 24
    traffic = Traffic(quiet_from + 230, seed, "busy")
    tables = default_tables()
    default = default_tables()

    # Busy crossings make OVERFLOWS and CAPS count, and ordinary ones without
    # either flag hold them still while the entries are written.
    generator = CrossingGenerator(seed + 2000)
    for n in range(quiet_from, traffic.crossings):
        while True:
            codes = generator.crossing("ordinary").codes
            _, result = toplevel.run_crossing(codes, traffic.valid[n], default.calibration, default.geometry,
                                              DEFAULT_T_SEED, traffic.bx[n], 0)
            if not (result.overflow or result.cap or result.dropped):
                break
        traffic.codes[n] = codes

    # Invalid geometry entries on the busiest cells of modules 1, 2 and 3
    # make DROPPED_CELLS count while the first commit is in use.
    geometry = default_geometry_table()
    invalid = [cell for cell in busiest_cells(traffic, commit_first, commit_second, 48) if 1 <= cell[0] <= 3][:6]
    plan = HostPlan().at(START)
    for module, cell in invalid:
        row, col, x, y = unpack_entry(int(geometry[module, cell]))
        tables.write_geometry(module, cell, pack_entry(15, col, x, y))
        plan.write(toplevel.table_address("geometry", module, cell), pack_entry(15, col, x, y),
                   f"invalid geometry module {module} cell {cell}", ok())
    plan.at(commit_first)
    plan.write(TABLE_COMMIT, 1, "first commit", ok(), steady=True)
    refused_address = toplevel.table_address("calibration", 1, 8)
    plan.write(refused_address, 0x100, "write during the first drain", status(packets.REFUSED), steady=True)
    plan.read(TABLE_REFUSED, "TABLE_REFUSED after one refused write", ok(1))
    tables.commit(commit_first + 11)

    # the default entries back, committed, and refused writes at the addresses of TABLE_REFUSED
    plan.at(commit_first + TABLE_BUSY_CROSSINGS + 8)
    plan.read(CORE_STATUS, "CORE_STATUS after the first refresh", ok(0x7))
    for module, cell in invalid:
        tables.write_geometry(module, cell, int(geometry[module, cell]))
        plan.write(toplevel.table_address("geometry", module, cell), int(geometry[module, cell]),
                   f"default geometry module {module} cell {cell}", ok())
    plan.at(commit_second)
    plan.write(TABLE_COMMIT, 1, "second commit", ok(), steady=True)
    refused = 1
    for table in ("calibration", "geometry"):
        address = toplevel.table_address(table, 0, 4)
        plan.write(address, 0x100, f"{table} module 0 cell 4 during the second drain", status(packets.REFUSED),
                   steady=True)
        refused += 1
        plan.read(TABLE_REFUSED, f"TABLE_REFUSED after the refused write at 0x{address:04X}", ok(refused),
                  steady=True)
    tables.commit(commit_second + 11)

    # every counter has counted and holds still
    counters = [(TABLE_REFUSED, "TABLE_REFUSED"), (OVERFLOWS, "OVERFLOWS"), (CAPS, "CAPS"),
                (DROPPED_CELLS, "DROPPED_CELLS")]
    counters += [(slot_mismatches(module), f"SLOT_MISMATCHES module {module}") for module in range(MODULES)]
    plan.at(quiet_from + 30)
    before = {}
    for address, name in counters:
        before[address] = plan.read(address, f"{name} before the entry writes",
                                    ok(refused) if address == TABLE_REFUSED else ok(at_least=1))

    # every colliding entry written with its default value, so the inactive version keeps its content
    for table in ("calibration", "geometry"):
        for module in (0, 4):
            for cell in COUNTER_CELLS:
                address = toplevel.table_address(table, module, cell)
                plan.write(address, default.read(address), f"{table} module {module} cell {cell}", ok())
    for address, name in counters:
        plan.read(address, f"{name} after the entry writes", ok(same_as=before[address]))

    # one line per version around each commit
    deferred, windows = [], []
    for index, commit in enumerate((commit_first, commit_second)):
        window = (commit - 10, commit + 10)
        _, new_version, cal_versions, geo_versions = tables.commits[index]
        for n in range(window[0], window[1] + 1):
            for label, version in (("O", 1 - new_version), ("N", new_version)):
                words, _ = toplevel.run_crossing(traffic.codes[n], traffic.valid[n], cal_versions, geo_versions,
                                                 DEFAULT_T_SEED, traffic.bx[n], version)
                deferred.append((n, label, words))
        windows.append(list(window))
        plan.checks.append({"kind": "deferred", "label": f"commit {index + 1}", "from": window[0], "to": window[1],
                            "order": ["O", "N"]})
    dropped = 0
    for n in range(commit_first + 11, commit_second - 10):
        _, result = toplevel.run_crossing(traffic.codes[n], traffic.valid[n], *tables.at(n)[1:], DEFAULT_T_SEED,
                                          traffic.bx[n], tables.at(n)[0])
        dropped += result.dropped
    if dropped == 0:
        raise ValueError("the invalid geometry entries drop no cell")
    lines = [line for line in expected_lines(traffic, tables, CHECK_FROM, traffic.crossings - 1)
             if not any(first <= line[0] <= last for first, last in windows)]
    extra = dict(HOST_TIMING, deferred=windows)
    return write_case(out, "table_entries", traffic, lines, plan, seed, extra, deferred)


BUILDERS["table_entries"] = table_entries_case


# Crossing zero in mid-traffic

def crossing_zero_case(out, seed=1):
    """A second crossing zero in the checked part, with a spy freeze whose newest crossing comes just before it."""
    zero = START + 12
    traffic = Traffic(zero + 80, seed)
    traffic.command(zero - 2, FAST_CROSSING_ZERO)
    traffic.bx = toplevel.crossing_numbers(traffic.crossings, [BC0_CROSSING, zero])

    # The freeze command comes in the word of the first crossing on the new
    # count, so the newest captured crossing is one of the last two on the old
    # count. The reads wait until a core reset at zero + 5 (short run) is over.
    traffic.command(zero, FAST_SPY_FREEZE)
    plan = HostPlan().at(zero + 12)
    status = plan.read(SPY_STATUS, "SPY_STATUS after the freeze command", ok(1 | CAUSE_COMMAND << 1, 0xF))
    inputs = spy_reads(plan, status, "input spy", toplevel.INPUT_SPY_BASE, toplevel.SPY_CROSSING_STRIDE,
                       [(0, 96, 32)])
    plan.checks.append({"kind": "input_spy", "label": "freeze before the crossing zero, input spy", "status": status,
                        "reads": inputs, "cause": CAUSE_COMMAND, "newest": [zero - 2, zero - 1], "modules": 2})

    lines = expected_lines(traffic, default_tables(), CHECK_FROM, traffic.crossings - 1)
    extra = dict(HOST_TIMING, bc0_again=zero,
                 host_stall=dict(HOST_TIMING["host_stall"], rx_per_mille=20, tx_per_mille=20))
    return write_case(out, "crossing_zero", traffic, lines, plan, seed, extra)


BUILDERS["crossing_zero"] = crossing_zero_case


# Spy freezes asked for before the core's first crossing start

# The core's first crossing start after a reset needs two strobes, so it comes
# at least a crossing (250 ns) after the release. The core gathers a register
# write about 130 ns after its last byte, 170 ns at most, so a write taken
# within 80 ns of the release is gathered before that start.
FIRST_START_REACH_PS = 80000


def spy_startup_case(out, seed=1):
    """Register freezes asked for before the core's first crossing start: during the table load, after a core reset."""
    traffic = Traffic(210, seed)

    # The load after configuration runs to about crossing 64, and the core
    # starts its crossings once it is done.
    plan = HostPlan().at(30)
    plan.read(CORE_STATUS, "CORE_STATUS during the table load", ok(0, 0x4))
    plan.write(SPY_CONTROL, ARMED | FREEZE, "freeze by register during the table load", ok(), steady=True)
    plan.read(CORE_STATUS, "CORE_STATUS after the freeze request, load still running", ok(0, 0x4), steady=True)
    plan.at(76)
    plan.read(CORE_STATUS, "CORE_STATUS after the table load", ok(0x4, 0x4))
    plan.at(82)
    loaded = plan.read(SPY_STATUS, "SPY_STATUS after the first crossing start", ok(1 | CAUSE_REGISTER << 1, 0xF))
    plan.read(SPY_CONTROL, "SPY_CONTROL while frozen", ok(ARMED))
    plan.at(162)
    plan.read(SPY_STATUS, "SPY_STATUS 80 crossings later, newest index unchanged", ok(same_as=loaded))

    # capturing again, then a core reset with a freeze request just after its release
    plan.at(166)
    plan.write(SPY_CONTROL, 0, "disarm", ok())
    plan.write(SPY_CONTROL, ARMED, "re-arm", ok())
    plan.at(172)
    plan.read(SPY_STATUS, "SPY_STATUS capturing again",
              ok(0, 0x1, field_between=[16, 0xFFFF, int(traffic.bx[166]), int(traffic.bx[174])]))
    reset = 180
    plan.at(reset)
    plan.write(RESET_REQUEST, 1 << 3, "core reset", ok(), steady=True)
    plan.at(reset, 655000)
    plan.write(SPY_CONTROL, ARMED | FREEZE, "freeze by register after the core reset",
               ok(taken_after_release=["core", FIRST_START_REACH_PS]), steady=True)

    # the newest entry is the last crossing read before the reset
    plan.at(reset + 4)
    frozen = plan.read(SPY_STATUS, "SPY_STATUS after the first crossing start since the core reset",
                       ok(1 | CAUSE_REGISTER << 1, 0xF,
                          field_between=[16, 0xFFFF, int(traffic.bx[reset - 6]), int(traffic.bx[reset - 2])]))
    plan.at(reset + 24)
    plan.read(SPY_STATUS, "SPY_STATUS 20 crossings later, unchanged", ok(same_as=frozen))

    extra = dict(HOST_TIMING, check_to=-1, lock_by=traffic.crossings - 1)
    return write_case(out, "spy_startup", traffic, [], plan, seed, extra)


BUILDERS["spy_startup"] = spy_startup_case


# Whole output frames at a freeze and across re-arms

# Busy crossings of 24 showers of 20 to 60 GeV, at least 5 cm apart: every
# crossing gives sixteen clusters, so output words 14 and 15 (window words 28
# to 31, written with the last entry of a frame) are never zero.
SEPARATE_SHOWERS = 24
SHOWER_SPACING_CM = 5.0
SHOWER_DEPOSIT_LSB = (2000.0, 6000.0)
# The bridge reads bytes on its own 16.7 ns grid, so re-arms a whole core
# clock apart can share a clock. At 19.5 ns apart the twelve re-arms of this
# case reach the core in twelve different clocks of a crossing.
ARM_STEP_PS = 19500


def separate_showers(generator, rng):
    chosen = []
    while len(chosen) < SEPARATE_SHOWERS:
        for x, y in random_positions(rng, 4 * SEPARATE_SHOWERS):
            if all((x - a) ** 2 + (y - b) ** 2 >= SHOWER_SPACING_CM ** 2 for a, b in chosen):
                chosen.append((x, y))
            if len(chosen) == SEPARATE_SHOWERS:
                break
    showers = [(x, y, rng.uniform(*SHOWER_DEPOSIT_LSB)) for x, y in chosen]
    return generator.crossing("busy", showers=showers).codes


def spy_frames_case(out, seed=1):
    """Busy crossings: a freeze after a long capture, then twelve re-arms over a crossing; entries read whole."""
    # Every spy entry compared here holds a crossing after lock_by, so all
    # modules are valid in it.
    lock_by = 440
    command = 620
    first_arm = command + 8
    arms = 12
    spacing = 10
    reads_from = first_arm + spacing * arms
    traffic = Traffic(reads_from + 800, seed)
    generator = CrossingGenerator(seed + 3000)
    rng = np.random.default_rng(seed + 3000)
    for n in range(traffic.crossings):
        traffic.codes[n] = separate_showers(generator, rng)
    traffic.command(command, FAST_SPY_FREEZE)
    tables = default_tables()
    lines = expected_lines(traffic, tables, CHECK_FROM, traffic.crossings - 1)
    for (n, _, words), (_, _, older) in zip(lines[128:], lines):
        if n >= lock_by and (words[0] >> 43 & 0x1F != 16 or 0 in words[14:16] or words[14:16] == older[14:16]):
            raise ValueError(f"crossing {n} does not give sixteen clusters that differ from crossing {n - 128}")

    # Freeze by command after more than 128 crossings of capture. The newest
    # output frame, at index newest - 10, is written up to a clock after the
    # crossing start that freezes the spy, and the entry after it still holds
    # the frame 128 crossings older.
    plan = HostPlan().at(command + 4)
    frozen = plan.read(SPY_STATUS, "SPY_STATUS after the freeze command", ok(1 | CAUSE_COMMAND << 1, 0xF))
    checks = [({"kind": "output_spy", "label": "freeze in busy traffic, output spy", "status": frozen,
                "cause": CAUSE_COMMAND, "newest": [command - 2, command - 1], "entries": 3,
                "exact": [[-11, -11], [-10, -10], [-9, -137]]},
               frozen, [(-11, 0, 34), (-10, 0, 64), (-9, 0, 34)])]

    # Each re-arm comes a step later in its crossing than the one before, from
    # frozen, so that the twelve of them meet every clock of the output
    # schedule, and a register freeze four crossings later stops the
    # capture. The re-arm in crossing a reaches the core in crossing a + 1,
    # while the frames of crossings a - 13 and a - 12 are written, so its
    # capture starts with a - 12 or a - 11 and ends with a - 9. Entries
    # a - 13 to a - 11 are read for each re-arm. The twelve captures span
    # fewer than 128 crossings and leave the entries read above alone, and
    # every entry they pass over still holds a frame 128 crossings older. A
    # status read keeps the bridge busy for about two crossings, so the
    # packets of a re-arm are two crossings apart.
    for arm in range(arms):
        crossing = first_arm + spacing * arm
        plan.at(crossing - 2)
        plan.write(SPY_CONTROL, 0, f"disarm {arm}", ok(), steady=True)
        plan.at(crossing, arm * ARM_STEP_PS)
        write = plan.write(SPY_CONTROL, ARMED, f"re-arm {arm}, due {arm * ARM_STEP_PS / 1000:.1f} ns into "
                                               f"crossing {crossing}", ok(), steady=True)
        plan.at(crossing + 4)
        plan.write(SPY_CONTROL, ARMED | FREEZE, f"freeze after re-arm {arm}", ok(), steady=True)
        plan.at(crossing + 6)
        status = plan.read(SPY_STATUS, f"SPY_STATUS after re-arm {arm} and its freeze",
                           ok(1 | CAUSE_REGISTER << 1, 0xF))
        checks.append(({"kind": "output_spy", "label": f"re-arm {arm}, output spy", "status": status,
                        "cause": CAUSE_REGISTER, "newest": [crossing + 1, crossing + 3], "entries": 3,
                        "either": True, "arm": write},
                       status, [(-14, 0, 34), (-13, 0, 34), (-12, 0, 34)]))

    # every entry read once the last capture has stopped
    plan.at(reads_from)
    for check, status, reads in checks:
        check["reads"] = spy_reads(plan, status, check["label"], toplevel.OUTPUT_SPY_BASE,
                                   toplevel.OUTPUT_SPY_STRIDE, reads)
        plan.checks.append(check)
    plan.read(SPY_STATUS, "SPY_STATUS unchanged after the reads", ok(same_as=checks[-1][1]))

    # no host stalls, so that every write is read when it is due
    extra = dict(HOST_TIMING, lock_by=lock_by,
                 host_stall=dict(HOST_TIMING["host_stall"], rx_per_mille=0, tx_per_mille=0))
    return write_case(out, "spy_frames", traffic, lines, plan, seed, extra)


BUILDERS["spy_frames"] = spy_frames_case


# Spy requests that reach the core while it is held in reset

# A RESET_REQUEST write's core reset asserts about 130 ns after its last byte
# and lasts about 450 ns. A SPY_CONTROL write sent straight after it is read
# once the bridge has answered, and the core sees its request level a few
# clocks after that, still inside the reset. The host never stalls in this
# case, so that each write is read as soon as the bridge is free, and each is
# checked against the logged reset.
IN_RESET_MARGIN_PS = 200000


def spy_reset_requests_case(out, seed=1):
    """Register freeze and playback requests written while the core is held in reset, by RESET_REQUEST or no clock."""
    reset = 100
    play = reset + 40
    stop, back = play + 150, play + 180
    traffic = Traffic(back + 40, seed)

    # a freeze request inside a core reset by RESET_REQUEST
    plan = HostPlan().at(reset - 4)
    plan.read(SPY_STATUS, "SPY_STATUS capturing",
              ok(0, 0x1, field_between=[16, 0xFFFF, int(traffic.bx[reset - 10]), int(traffic.bx[reset - 4])]))
    plan.at(reset)
    plan.write(RESET_REQUEST, 1 << 3, "core reset", ok(), steady=True)
    plan.write(SPY_CONTROL, ARMED | FREEZE, "freeze by register during the core reset",
               ok(taken_in_reset=["core", IN_RESET_MARGIN_PS]), steady=True)

    # The first crossing start after the reset acts on the request, so the
    # newest entry is one of the last crossings read before the reset.
    plan.at(reset + 4)
    frozen = plan.read(SPY_STATUS, "SPY_STATUS after the first crossing start since the core reset",
                       ok(1 | CAUSE_REGISTER << 1, 0xF,
                          field_between=[16, 0xFFFF, int(traffic.bx[reset - 6]), int(traffic.bx[reset - 2])]))
    plan.at(reset + 24)
    plan.read(SPY_STATUS, "SPY_STATUS 20 crossings later, unchanged", ok(same_as=frozen))

    # A playback request inside a core reset starts at the first crossing
    # start after it. The input spy captures nothing while it plays, so the
    # newest entry stays the last crossing read before the reset.
    plan.at(play - 10)
    plan.write(SPY_CONTROL, 0, "disarm", ok())
    plan.write(SPY_CONTROL, ARMED, "re-arm", ok())
    plan.at(play)
    plan.write(RESET_REQUEST, 1 << 3, "core reset", ok(), steady=True)
    plan.write(SPY_CONTROL, ARMED | PLAYBACK, "playback request during the core reset",
               ok(taken_in_reset=["core", IN_RESET_MARGIN_PS]), steady=True)
    plan.at(play + 4)
    plan.read(SPY_CONTROL, "SPY_CONTROL after the core reset, playing", ok(ARMED | PLAYBACK))
    playing = plan.read(SPY_STATUS, "SPY_STATUS while playing, nothing captured since the core reset",
                        ok(0, 0x1, field_between=[16, 0xFFFF, int(traffic.bx[play - 6]), int(traffic.bx[play - 2])]))

    # the 128 crossings of the playback run from about play + 4 to play + 132
    plan.at(play + 124)
    plan.read(SPY_CONTROL, "SPY_CONTROL near the end of the playback", ok(ARMED | PLAYBACK))
    plan.read(SPY_STATUS, "SPY_STATUS near the end of the playback, unchanged", ok(same_as=playing))
    plan.at(play + 138)
    plan.read(SPY_CONTROL, "SPY_CONTROL after the playback", ok(ARMED))
    plan.read(SPY_STATUS, "SPY_STATUS capturing after the playback",
              ok(0, 0x1, field_between=[16, 0xFFFF, int(traffic.bx[play + 128]), int(traffic.bx[play + 136])]))

    # Reference stopped: every domain but the host is held in reset. The
    # reference stops last, because the core's crossing numbers lag the
    # stream's once it is back.
    plan.at(stop + 4)
    plan.read(CLOCK_STATUS, "CLOCK_STATUS without the reference, core in reset", ok(0x800, 0x800))
    plan.write(SPY_CONTROL, ARMED | FREEZE, "freeze by register without the reference",
               ok(taken_in_reset=["core", IN_RESET_MARGIN_PS]), steady=True)
    plan.read(SPY_CONTROL, "SPY_CONTROL after the freeze request", ok(ARMED))
    plan.read(CLOCK_STATUS, "CLOCK_STATUS after the freeze request, core still in reset", ok(0x800, 0x800))
    plan.at(back + 16)
    stopped = plan.read(SPY_STATUS, "SPY_STATUS after the reference is back",
                        ok(1 | CAUSE_REGISTER << 1, 0xF,
                           field_between=[16, 0xFFFF, int(traffic.bx[stop - 6]), int(traffic.bx[stop - 1])]))
    plan.at(back + 36)
    plan.read(SPY_STATUS, "SPY_STATUS 20 crossings later, unchanged", ok(same_as=stopped))

    extra = dict(HOST_TIMING, check_to=-1, lock_by=traffic.crossings - 1, ref_stop=[stop, back - 1],
                 host_stall=dict(HOST_TIMING["host_stall"], rx_per_mille=0, tx_per_mille=0))
    return write_case(out, "spy_reset_requests", traffic, [], plan, seed, extra)


BUILDERS["spy_reset_requests"] = spy_reset_requests_case


# Header mismatches in the high bits of the crossing number

# Below crossing 4,096 after a crossing zero every header has bits 12 to 15
# zero, so no other case tells a compare of all 16 bits from one that takes
# bits 12 to 15 from another frame. Two modules, one on each rx side, send one
# frame each whose header differs from the crossing number in those bits only,
# with the frames before and after them good.
HEADER_FAULTS = ((2, 0, 0x1000), (6, 3, 0xE000))


def header_mismatch_case(out, seed=1):
    """Frames whose headers differ from bx in bits 12 to 15 only: each is a mismatch of its crossing alone."""
    first = START
    traffic = Traffic(first + 40, seed)
    for module, offset, flipped in HEADER_FAULTS:
        crossing = first + offset
        traffic.header_fault(module, crossing, int(traffic.bx[crossing]) ^ flipped)

    # The slot mismatch counters count every crossing before the modules lock,
    # so they are cleared before the faults; the header mismatch counters count
    # only in lock.
    plan = HostPlan().at(first - 6)
    for module, _, _ in HEADER_FAULTS:
        plan.write(slot_mismatches(module), 0, f"SLOT_MISMATCHES module {module} clear", ok())
    plan.at(first + 14)
    for module, offset, flipped in HEADER_FAULTS:
        where = f"module {module} after a header with bits 0x{flipped:04X} flipped"
        plan.read(rx_address(module, HEADER_MISMATCHES), f"HEADER_MISMATCHES {where}", ok(1))
        plan.read(slot_mismatches(module), f"SLOT_MISMATCHES {where}", ok(1))
        plan.read(rx_address(module, CRC_ERRORS), f"CRC_ERRORS {where}", ok(0))
        plan.read(rx_address(module, LINK_STATUS), f"LINK_STATUS {where}, still in lock", ok(1, 0x1))
    plan.read(rx_address(3, HEADER_MISMATCHES), "HEADER_MISMATCHES module 3, no fault", ok(0))

    lines = expected_lines(traffic, default_tables(), CHECK_FROM, traffic.crossings - 1)
    return write_case(out, "header_mismatch", traffic, lines, plan, seed, dict(HOST_TIMING))


BUILDERS["header_mismatch"] = header_mismatch_case


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a top-level case with host traffic")
    parser.add_argument("--case", required=True, choices=sorted(BUILDERS))
    parser.add_argument("--out", required=True, help="case folder to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    case = BUILDERS[args.case](args.out, args.seed)
    print(f"{args.out}: {case['crossings']} crossings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
