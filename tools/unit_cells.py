#!/usr/bin/env python3
"""LUT cells, flip-flops, block RAMs and multipliers per unit of the whole-image netlist."""

import argparse
import json
import re
import sys
from collections import Counter

# LUT cells as the specification's Resources section counts them
LUT_CELLS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}

# Units of the Resources table and the instance-name patterns of their cells,
# tried in order, so the register blocks inside the receivers go to unit 2.
UNITS = [
    ("register bus, bridge, commands, spy",
     r"^(fifo|packets|master|host_registers|reset_stretch|timing|spy|(ref|core|tx)_registers"
     r"|rx\[\d\]\.registers|usb_\w+)(\.|_|$)"),
    ("receivers, 24 pairs", r"^(rx\[\d\]|input_slots\[\d\])\."),
    ("table controller", r"^core\.tables\."),
    ("decode and calibration, 8", r"^core\.lanes\[\d\]\.decode\."),
    ("slot readers, 8", r"^core\.lanes\[\d\]\.reader\."),
    ("module sort, 8", r"^core\.lanes\[\d\]\.sort\."),
    ("seam stitching", r"^core\.lanes\[\d\]\.stitch\."),
    ("histogram banks and seeding", r"^core\.histogram\."),
    ("cluster slots, merge, finalizer", r"^core\.cluster\."),
    ("output framer and slot buffer", r"^(framer|output_slots|tx_timer|tx_pins)\."),
    ("clocking, timing, crossings, other", r""),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist of fjord_tpg_top (make synth)")
    args = parser.parse_args()

    try:
        design = json.load(open(args.netlist))
        cells = design["modules"]["fjord_tpg_top"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"unit_cells: cannot read {args.netlist}: {error}", file=sys.stderr)
        return 1
    if not cells:
        print("unit_cells: the netlist has no cells", file=sys.stderr)
        return 1

    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    luts, flops, rams, multipliers = Counter(), Counter(), Counter(), Counter()
    for name, cell in cells.items():
        unit = next(unit for unit, pattern in patterns if pattern.search(name))
        kind = cell["type"]
        luts[unit] += LUT_CELLS.get(kind, 0)
        flops[unit] += kind == "TRELLIS_FF"
        rams[unit] += kind == "DP16KD"
        multipliers[unit] += kind == "MULT18X18D"

    print(f"{'unit':38} {'LUT cells':>10} {'flip-flops':>11} {'block RAMs':>11} {'multipliers':>12}")
    for unit, _ in UNITS:
        print(f"{unit:38} {luts[unit]:>10,} {flops[unit]:>11,} {rams[unit]:>11} {multipliers[unit]:>12}")
    print(f"{'total':38} {sum(luts.values()):>10,} {sum(flops.values()):>11,} "
          f"{sum(rams.values()):>11} {sum(multipliers.values()):>12}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
