#!/usr/bin/env python3
"""Serial input streams for the receiver testbench, built with tpgmodel.frame."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from tpgmodel.frame import CELLS, PAIRS, frame_to_pairs, pack_frame  # noqa: E402

SIDE_MODULES = 4
ALL_MODULES = 8
IDLE_WORD = 0x280
COMMANDS = {"zero": 0x01, "resync": 0x02, "link_reset": 0x03, "unknown": 0x3F}

# Arrival window and pair skew, from the specification, section Input frame
PHASE_MAX_PS = 150_000
SKEW_MAX_BITS = 16


def scenario(name):
    """Crossing count, module kinds, events and fast commands of one case."""
    if name == "main":
        return {
            "crossings": 2600,
            "kinds": ["random", "quiet", "random", "random"],
            "events": [
                (900, 3, "header"),
                (1000, 2, "crc"),
                (1600, 3, "dead", 120),
            ],
            "commands": [(1298, "zero"), (1400, "unknown")],
        }
    if name == "reset":
        return {
            "crossings": 2200,
            "kinds": ["quiet", "random", "quiet", "random"],
            "events": [(1050, 1, "crc")],
            "commands": [(798, "link_reset"), (1300, "resync")],
            "enable": 0b1011,
            "rx_reset": (1500, 40),
            "link_reset_meets": "lock",
        }
    if name == "edges":
        # Earliest and latest arrival, with the largest pair skew either way
        return {
            "crossings": 1200,
            "kinds": ["random", "quiet", "random", "quiet"],
            "events": [],
            "commands": [(700, "zero")],
            "setup": [(0, [0, 0, 0]), (PHASE_MAX_PS, [0, 0, 0]),
                      (0, [SKEW_MAX_BITS, 0, 8]), (PHASE_MAX_PS, [0, 8, SKEW_MAX_BITS])],
        }
    if name == "retrain":
        # A link reset while the modules train, a retrain request while module 1
        # trains and another once the modules are in lock, a bad check frame in
        # modules 0 and 2, and a pair of module 3 six words late, so that its
        # deskew misses that marker. The testbench places the link reset, the
        # requests and the check faults, because it alone sees when a module
        # trains.
        return {
            "crossings": 2000,
            "kinds": ["random", "quiet", "random", "quiet"],
            "events": [],
            "commands": [],
            "link_reset_meets": "training",
            "link_reset_placed": True,
            "skew": {3: [0, 24, 0]},
            "unlocked": [3],
            "check_faults": [(0, "crc"), (2, "header")],
            "retrain_requests": [(1, "training"), (0, "locked")],
        }
    if name == "drift":
        # Phase drift after lock, with the allowance given to the testbench
        return {
            "crossings": 2000,
            "kinds": ["random", "quiet", "random", "random"],
            "events": [],
            "commands": [],
            "drift": (200, 150),
        }
    raise SystemExit(f"unknown case {name}")


def module_codes(kind, rng):
    if kind == "quiet":
        return np.zeros(CELLS, dtype=np.int64)
    codes = rng.integers(0, 128, CELLS)
    codes[rng.random(CELLS) < 0.5] = 0
    return codes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="main")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    plan = scenario(args.case)
    crossings = plan["crossings"]
    os.makedirs(args.out, exist_ok=True)

    # Crossing zero moves bx to 0 at the crossing two after its command word
    commands = {c: COMMANDS[kind] for c, kind in plan["commands"]}
    zero_at = [c + 2 for c, kind in plan["commands"] if kind == "zero"]

    def bx_of(crossing):
        start = max([z for z in zero_at if z <= crossing], default=None)
        return (crossing if start is None else crossing - start) & 0xFFFF

    events = {}
    for event in plan["events"]:
        events.setdefault(event[1], []).append(event)

    setup = plan.get("setup", [])
    for module in range(len(setup), SIDE_MODULES):
        phase = int(rng.integers(0, PHASE_MAX_PS + 1))
        skew = rng.integers(0, SKEW_MAX_BITS + 1, PAIRS)
        skew -= skew.min()
        setup.append((phase, [int(s) for s in skew]))
    for module, skew in plan.get("skew", {}).items():
        setup[module] = (setup[module][0], skew)

    with open(os.path.join(args.out, "stream.txt"), "w") as stream, \
         open(os.path.join(args.out, "expect.txt"), "w") as expect:
        for crossing in range(crossings):
            fields = []
            good = []
            for module in range(ALL_MODULES):
                if module >= SIDE_MODULES:
                    fields.extend(["0" * 30] * PAIRS)
                    continue
                kind = plan["kinds"][module]
                header = bx_of(crossing)
                frame_good = True
                dead = False
                flip = None
                for event in events.get(module, []):
                    if event[2] == "header" and event[0] == crossing:
                        header = (header + 5) & 0xFFFF
                        frame_good = False
                    if event[2] == "crc" and event[0] == crossing:
                        flip = 16 + int(rng.integers(0, 7 * CELLS))
                        frame_good = False
                    if event[2] == "dead" and event[0] <= crossing < event[0] + event[3]:
                        dead = True
                        frame_good = False
                frame = pack_frame(header, module_codes(kind, rng))
                if flip is not None:
                    frame[flip] ^= 1
                pairs = frame_to_pairs(frame)
                if dead:
                    pairs[:] = 0
                for pair in range(PAIRS):
                    value = int("".join(str(int(b)) for b in pairs[pair]), 2)
                    fields.append(f"{value:030x}")
                good.append(int(frame_good))
            word = IDLE_WORD | commands.get(crossing, 0)
            stream.write(f"{crossing} {word:03x} {' '.join(fields)}\n")
            expect.write(f"{crossing} {bx_of(crossing)} {' '.join(map(str, good))}\n")

    with open(os.path.join(args.out, "case.txt"), "w") as case:
        case.write(f"crossings {crossings}\n")
        for module, (phase, skew) in enumerate(setup):
            case.write(f"module {module} {phase} {skew[0]} {skew[1]} {skew[2]}\n")
        for module, module_events in sorted(events.items()):
            for event in module_events:
                length = event[3] if len(event) > 3 else 1
                case.write(f"event {event[0]} {module} {event[2]} {length}\n")
        for crossing, kind in plan["commands"]:
            case.write(f"command {crossing} {kind}\n")
        case.write(f"enable {plan.get('enable', 0b1111)}\n")
        if "rx_reset" in plan:
            case.write(f"rx_reset {plan['rx_reset'][0]} {plan['rx_reset'][1]}\n")
        if "link_reset_meets" in plan:
            case.write(f"link_reset_meets {plan['link_reset_meets']}\n")
        if plan.get("link_reset_placed"):
            case.write("link_reset_placed\n")
        for module in plan.get("unlocked", []):
            case.write(f"unlocked {module}\n")
        for module, kind in plan.get("check_faults", []):
            case.write(f"check_fault {module} {kind}\n")
        for module, kind in plan.get("retrain_requests", []):
            case.write(f"retrain_request {module} {kind}\n")
        if "drift" in plan:
            case.write(f"drift {plan['drift'][0]} {plan['drift'][1]}\n")


if __name__ == "__main__":
    main()
