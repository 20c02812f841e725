"""Top-level test cases: python3 -m tpgmodel.vectors --case NAME --out DIR"""

import argparse
import json
import pathlib
import re
import sys

import numpy as np

from .generator import (DEFAULT_T_SEED, CrossingGenerator, default_calibration_table, front_end,
                        noise)
from .frame import frame_to_pairs, pack_frames
from .geometry import MODULES, default_geometry, default_geometry_table, write_table_hex
from .partition import run_crossing

CASES = ("clean", "busy", "seams", "worst_window", "crc_error", "lost_link", "drift", "reset_rx_left",
         "reset_rx_right")
BC0_CROSSING = 40
# Checks start at the first crossing after every module is in lock, and a case
# whose modules are not all in lock by LOCK_BY fails. Faults come after LOCK_BY.
CHECK_FROM = 100
LOCK_BY = 600
CHECKED = 24
LATENCY = 20
UNCERTAIN_CROSSINGS = 600
LINK_DOWN_CROSSINGS = 200
EVENT_MODULE = 5
FAST_IDLE = 0x280
FAST_CROSSING_ZERO = 0x281
FRAME_BIT_FLIPPED = 100
RX_SIDES = {"reset_rx_left": ("rx_left", range(0, 4), 0), "reset_rx_right": ("rx_right", range(4, 8), 5)}
RESET_CLOCKS = 4

# Frames of the two crossings before an rx reset can still be in the receiver
# when it starts, so their modules may already be zeroed.
RESET_REACH = 2


def crossing_bx(n):
    # Front ends count continuously, so they already agree with the crossing zero.
    return (n - BC0_CROSSING) & 0xFFFF


def module_timing(rng, drift_ns):
    modules = []
    for m in range(MODULES):
        phase = {0: 2.0, 1: 148.0}.get(m, float(np.round(rng.uniform(2.0, 148.0), 1)))
        skew = [int(s) for s in rng.integers(0, 17, 3)]
        skew[int(rng.integers(3))] = 0
        modules.append({"phase_ns": phase, "skew_bits": skew, "drift_ns": drift_ns,
                        "drift_period": 256})
    return modules


def window_cells(geometry, row, col, distance=1):
    table_rows, table_cols = geometry.table_bins()
    return [(m, c) for m in range(MODULES) for c in range(48)
            if abs(table_rows[m, c] - row) <= distance and abs(table_cols[m, c] - col) <= distance]


def heavy_windows(geometry):
    """The fullest windows, plus the fullest seam window, on separate modules.

    Each window gets satellite bins two bins away where its modules can still keep
    the cells, so records of the window are shared between slots.
    """
    table_rows, table_cols = geometry.table_bins()
    counts = geometry.window_counts()
    worst = geometry.worst_windows()
    seam = [(int(r), int(c)) for r, c in zip(*np.nonzero(counts >= counts.max() - 1))
            if len({m for m, _ in window_cells(geometry, r, c)}) > 2]
    candidates = worst[:1] + sorted(seam, key=lambda rc: -counts[rc])[:1] + worst[1:]

    used = np.zeros(MODULES, dtype=np.int64)
    plan = []
    for row, col in candidates:
        window = window_cells(geometry, row, col)
        per_module = np.bincount([m for m, _ in window], minlength=MODULES)
        if np.any((per_module > 0) & (used > 0)):
            continue
        if any(max(abs(row - r), abs(col - c)) < 5 for (r, c), _, _ in plan):
            continue
        satellites = []
        for dr, dc in ((-2, 0), (2, 0), (0, -2), (0, 2)):
            cells = [(m, c) for m in range(MODULES) for c in range(48)
                     if (table_rows[m, c], table_cols[m, c]) == (row + dr, col + dc)]
            extra = np.bincount([m for m, _ in cells], minlength=MODULES)
            if cells and (per_module + extra).max() <= 12:
                satellites.append(cells)
                per_module += extra
        used += per_module
        plan.append(((row, col), window, satellites))
    return plan, used > 0


def heavy_window_crossing(generator, plan, modules_used, geometry):
    rng = generator.rng
    cells = generator.crossing("ordinary").cells
    cells[modules_used] = noise(rng)[modules_used]
    table_rows, table_cols = geometry.table_bins()
    for centre, window, satellites in plan:
        for m, c in window:
            at_centre = (table_rows[m, c], table_cols[m, c]) == centre
            cells[m, c] = rng.uniform(4000, 8000) if at_centre else rng.uniform(500, 1500)
        for bin_cells in satellites:
            for m, c in bin_cells:
                cells[m, c] = rng.uniform(2500, 3500) / len(bin_cells)
    return cells


def build_case(name, seed=1, checked=CHECKED):
    if name not in CASES:
        raise ValueError(f"unknown case {name!r}")
    rng = np.random.default_rng(seed)
    generator = CrossingGenerator(seed + 1000)
    geometry = default_geometry()
    cal = default_calibration_table()
    geo = default_geometry_table()
    t_seed = DEFAULT_T_SEED

    events, uncertain = [], []
    invalid = {}
    crossings = LOCK_BY + checked
    if name == "crc_error":
        error = LOCK_BY + 8
        crossings = error + UNCERTAIN_CROSSINGS + 1 + checked
        events.append({"type": "crc_error", "module": EVENT_MODULE, "crossing": error,
                       "pair": FRAME_BIT_FLIPPED % 3, "bit": FRAME_BIT_FLIPPED // 3,
                       "frame_bit": FRAME_BIT_FLIPPED})
        invalid[EVENT_MODULE] = range(error, error + 1)
        uncertain.append({"module": EVENT_MODULE, "from": error + 1, "to": error + UNCERTAIN_CROSSINGS})
    elif name == "lost_link":
        down = LOCK_BY + 8
        back = down + LINK_DOWN_CROSSINGS
        crossings = back + UNCERTAIN_CROSSINGS + checked
        events.append({"type": "link_down", "module": EVENT_MODULE, "from": down, "to": back - 1})
        invalid[EVENT_MODULE] = range(down, back)
        uncertain.append({"module": EVENT_MODULE, "from": back, "to": back + UNCERTAIN_CROSSINGS - 1})
    elif name in RX_SIDES:
        domain, side_modules, phase = RX_SIDES[name]
        reset = LOCK_BY + 8
        crossings = reset + UNCERTAIN_CROSSINGS + 1 + checked
        events.append({"type": "reset", "domain": domain, "crossing": reset, "clocks": RESET_CLOCKS,
                       "phase": phase})
        for m in side_modules:
            uncertain.append({"module": m, "from": reset - RESET_REACH, "to": reset + UNCERTAIN_CROSSINGS,
                              "order": "BAB", "invalid_by": reset})

    # traffic and the front end
    codes = np.zeros((crossings, MODULES, 48), dtype=np.int64)
    if name == "worst_window":
        plan, modules_used = heavy_windows(geometry)
        for centre, window, satellites in plan:
            events.append({"type": "heavy_window", "row": int(centre[0]), "col": int(centre[1]),
                           "cells": len(window), "satellites": len(satellites),
                           "from": CHECK_FROM - LATENCY, "to": crossings - 1})
    for n in range(crossings):
        if name == "worst_window" and n >= CHECK_FROM - LATENCY:
            cells = heavy_window_crossing(generator, plan, modules_used, geometry)
            _, codes[n] = front_end(cells, generator.gains)
            continue
        kind = {"busy": "busy", "seams": "seams"}.get(name, "ordinary")
        for _ in range(50):
            crossing = generator.crossing(kind)
            if name != "busy" or n < CHECK_FROM:
                break
            _, result = run_crossing(crossing.codes, [1] * 8, cal, geo, t_seed)
            if len(result.maxima) > 16:
                break
        codes[n] = crossing.codes

    # serial streams with the events in the bits
    bx = np.array([crossing_bx(n) for n in range(crossings)])
    frames = pack_frames(np.repeat(bx[:, None], MODULES, axis=1), codes)
    for event in events:
        if event["type"] == "crc_error":
            frames[event["crossing"], event["module"], event["frame_bit"]] ^= 1
        elif event["type"] == "link_down":
            frames[event["from"]:event["to"] + 1, event["module"]] = 0
    pairs = frame_to_pairs(frames)

    fast = np.full(crossings, FAST_IDLE)
    fast[BC0_CROSSING - 2] = FAST_CROSSING_ZERO

    # Expected output. A crossing with modules in uncertain windows gets one line
    # per valid mask of those modules, labelled A, B, C and so on, where bit j of
    # the label's index is the valid bit of the j-th such module (A: all invalid).
    expected = []
    windows = {(w["module"], n) for w in uncertain for n in range(w["from"], w["to"] + 1)}
    for n in range(CHECK_FROM, crossings):
        valid = [not (m in invalid and n in invalid[m]) for m in range(MODULES)]
        open_modules = [m for m in range(MODULES) if (m, n) in windows]
        for index in range(1 << len(open_modules)):
            for j, m in enumerate(open_modules):
                valid[m] = bool(index >> j & 1)
            words, _ = run_crossing(codes[n], valid, cal, geo, t_seed, bx[n], 0)
            expected.append((n, chr(ord("A") + index), words))

    case = {
        "name": name,
        "generator": f"PYTHONPATH=model python3 -m tpgmodel.vectors --case {name} --seed {seed} --out <folder>",
        "crossings": crossings,
        "bc0_crossing": BC0_CROSSING,
        "check_from": CHECK_FROM,
        "lock_by": LOCK_BY,
        "t_seed": t_seed,
        "version": 0,
        "modules": module_timing(rng, 0.25 if name == "drift" else 0.0),
        "events": events,
        "uncertain": uncertain,
        "latency_crossings": LATENCY,
    }
    return case, fast, pairs, expected, cal, geo


def stream_lines(fast, pairs):
    crossings = pairs.shape[0]
    packed = np.packbits(pairs.reshape(crossings, 24, 120).astype(np.uint8), axis=-1)
    for n in range(crossings):
        fields = " ".join(packed[n, field].tobytes().hex() for field in range(24))
        yield f"{n} {int(fast[n]):03x} {fields}\n"


def case_json(case):
    """JSON with short lists of numbers kept on one line."""
    text = json.dumps(case, indent=2)
    return re.sub(r"\[([-0-9.,\s]+)\]", lambda match: "[" + " ".join(match.group(1).split()) + "]", text) + "\n"


def write_case(name, out, seed=1, checked=CHECKED):
    case, fast, pairs, expected, cal, geo = build_case(name, seed, checked)
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "case.json").write_text(case_json(case))
    with open(out / "stream.txt", "w") as stream:
        stream.writelines(stream_lines(fast, pairs))
    with open(out / "expected.txt", "w") as file:
        for n, alternative, words in expected:
            file.write(f"{n} {alternative} " + " ".join(f"{w:016x}" for w in words) + "\n")
    write_table_hex(out / "calib.hex", [cal, cal], 18, command=None)
    write_table_hex(out / "geometry.hex", [geo, geo], 31, command=None)
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a top-level test case folder")
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--out", required=True, help="case folder to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--checked", type=int, default=CHECKED,
                        help="checked crossings after the lock bound (and after an event)")
    args = parser.parse_args(argv)
    case = write_case(args.case, args.out, args.seed, args.checked)
    print(f"{args.out}: {case['crossings']} crossings, checked from {case['check_from']}, in lock by "
          f"{case['lock_by']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
