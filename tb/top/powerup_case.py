#!/usr/bin/env python3
"""Writes the power-up case: python3 tb/top/powerup_case.py --out DIR"""

import argparse
import sys

import numpy as np

from fjord_host import packets
from tpgmodel import toplevel
from tpgmodel.frame import CELLS
from tpgmodel.geometry import MODULES
from tpgmodel.generator import DEFAULT_T_SEED
from tpgmodel.hostcases import (ARMED, BRIDGE_ERRORS, CAPS, CORE_STATUS, CRC_ERRORS, DROPPED_CELLS, FC_CONTROL,
                                FC_UNKNOWN, FRAMES, HEADER_MISMATCHES, LINK_SUMMARY, MODULE_ENABLE, OVERFLOWS,
                                RETRAINS, SCRATCH, SEED_THRESHOLD, SPY_CONTROL, SPY_STATUS, TABLE_REFUSED, HostPlan,
                                Traffic, default_tables, expected_lines, ok, rx_address, slot_mismatches, write_case)
from tpgmodel.partition import run_crossing
from tpgmodel.vectors import CHECK_FROM, LOCK_BY

CROSSINGS = 2000
CORE_READS = 4
RX_READS = 8
TABLE_READS = 80
LAST_READS = 1750

# CORE_STATUS bits 1 and 2: active version 0, tables not ready until the load is complete
LOADING = {"data": 0, "mask": 0x6}
LOADED = {"data": 0x4, "mask": 0x6}
GENERATOR = "PYTHONPATH=model:host python3 tb/top/powerup_case.py --seed {seed} --out <folder>"


def expect(value, mask=0xFFFFFFFF):
    return ok(value, mask)


def powerup_case(out, seed=1):
    traffic = Traffic(CROSSINGS, seed)
    tables = default_tables()
    plan = HostPlan()
    groups = {}

    def group(name, index):
        groups.setdefault(name, []).append(index)

    # Core registers while the tables load. No crossing enters the core before
    # the load is complete, so every core counter must still be zero.
    plan.at(CORE_READS)
    group("core", plan.read(CORE_STATUS, "CORE_STATUS during the load", ok(**LOADING)))
    for address, name in ((TABLE_REFUSED, "TABLE_REFUSED"), (OVERFLOWS, "OVERFLOWS"), (CAPS, "CAPS"),
                          (DROPPED_CELLS, "DROPPED_CELLS")):
        group("core", plan.read(address, f"{name} after configuration", expect(0)))
    for module in range(MODULES):
        group("core", plan.read(slot_mismatches(module), f"SLOT_MISMATCHES module {module} after configuration",
                                expect(0)))
    group("core", plan.read(MODULE_ENABLE, "MODULE_ENABLE after configuration", expect(0xFF)))
    group("core", plan.read(SEED_THRESHOLD, "SEED_THRESHOLD after configuration", expect(100)))
    group("core", plan.read(CORE_STATUS, "CORE_STATUS still loading", ok(**LOADING)))

    # Link counters before any module can be in lock, with LINK_SUMMARY on
    # either side to show that none was.
    plan.at(RX_READS)
    group("rx", plan.read(LINK_SUMMARY, "LINK_SUMMARY before the link counters", expect(0, 0xFFFF)))
    for module in range(MODULES):
        for register, name in ((CRC_ERRORS, "CRC_ERRORS"), (RETRAINS, "RETRAINS"),
                               (HEADER_MISMATCHES, "HEADER_MISMATCHES"), (FRAMES, "FRAMES")):
            group("rx", plan.read(rx_address(module, register), f"{name} module {module} after configuration",
                                  expect(0)))
    group("rx", plan.read(LINK_SUMMARY, "LINK_SUMMARY after the link counters", expect(0, 0xFFFF)))

    # host, reference and spy registers
    group("registers", plan.read(SCRATCH, "SCRATCH after configuration", expect(0)))
    group("registers", plan.read(BRIDGE_ERRORS, "BRIDGE_ERRORS after configuration", expect(0)))
    group("registers", plan.read(FC_CONTROL, "FC_CONTROL after configuration", expect(0)))
    group("registers", plan.read(FC_UNKNOWN, "FC_UNKNOWN after configuration", expect(0)))
    group("registers", plan.read(SPY_CONTROL, "SPY_CONTROL after configuration", expect(ARMED)))
    group("registers", plan.read(SPY_STATUS, "SPY_STATUS after configuration", expect(0, 0xF)))

    # Every entry of the inactive version once the load is complete
    plan.at(TABLE_READS)
    group("tables", plan.read(CORE_STATUS, "CORE_STATUS after the load", ok(**LOADED)))
    for table in ("calibration", "geometry"):
        for module in range(MODULES):
            for cell in range(CELLS):
                address = toplevel.table_address(table, module, cell)
                group("tables", plan.read(address, f"{table} module {module} cell {cell} of version 1",
                                          expect(tables.read(address))))

    # Counters after the traffic. Crossings before lock_by may carry fewer
    # modules, so the flags counted by the model there bound the count only.
    flags = np.zeros((2, 2), dtype=int)
    dropped = 0
    for n in range(CROSSINGS):
        _, result = run_crossing(traffic.codes[n], traffic.valid[n], tables.calibration, tables.geometry,
                                 DEFAULT_T_SEED, traffic.bx[n], 0)
        flags[int(n >= LOCK_BY)] += (result.overflow, result.cap)
        dropped += result.dropped
    if dropped:
        raise ValueError(f"the traffic drops {dropped} cells with the default tables")
    plan.at(LAST_READS)
    for k, (address, name) in enumerate(((OVERFLOWS, "OVERFLOWS"), (CAPS, "CAPS"))):
        low, high = int(flags[1, k]), int(flags[:, k].sum())
        group("after traffic", plan.read(address, f"{name} after the traffic", ok(between=[low, high])))
    for address, name in ((DROPPED_CELLS, "DROPPED_CELLS"), (TABLE_REFUSED, "TABLE_REFUSED")):
        group("after traffic", plan.read(address, f"{name} after the traffic", expect(0)))
    for module in range(MODULES):
        for register, name in ((CRC_ERRORS, "CRC_ERRORS"), (RETRAINS, "RETRAINS"),
                               (HEADER_MISMATCHES, "HEADER_MISMATCHES")):
            group("after traffic", plan.read(rx_address(module, register), f"{name} module {module} after the traffic",
                                             expect(0)))
    group("after traffic", plan.read(LINK_SUMMARY, "LINK_SUMMARY after the traffic", expect(0xFFFF, 0xFFFF)))
    group("after traffic", plan.read(SPY_STATUS, "SPY_STATUS after the traffic", expect(0, 0xF)))
    group("after traffic", plan.read(FC_UNKNOWN, "FC_UNKNOWN after the traffic", expect(0)))

    plan.checks.append({"kind": "powerup", "label": "power-up",
                        "groups": [{"name": name, "packets": members} for name, members in groups.items()]})
    lines = expected_lines(traffic, tables, CHECK_FROM, CROSSINGS - 1)
    extra = {"generator": GENERATOR.format(seed=seed)}
    return write_case(out, "powerup", traffic, lines, plan, seed, extra)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="case folder to write")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)
    case = powerup_case(arguments.out, arguments.seed)
    print(f"{arguments.out}: {case['crossings']} crossings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
