#!/usr/bin/env python3
"""Gives the RAM arrays of the converted RTL their configured contents, zero unless initialised."""

import argparse
import json
import re
import sys

RAM_CELLS = ("DP16KD", "TRELLIS_DPR16X4")

# yosys names each RAM cell after its array, with the cell's row and column appended
CELL_NAME = re.compile(r"^(?P<array>.+)\.\d+\.\d+$")

# write_verilog declares an array as "reg [W:0] NAME [HIGH:LOW];", an escaped NAME ending in a space
DECLARATION = re.compile(r"^\s*reg (\[\d+:\d+\] )?(?P<name>\\\S+ |[A-Za-z_][\w$]*) ?\[(?P<high>\d+):(?P<low>\d+)\];\s*$")


def ram_arrays(netlist_path):
    with open(netlist_path) as netlist:
        design = json.load(netlist)
    arrays = set()
    unnamed = []
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            if cell["type"] not in RAM_CELLS:
                continue
            match = CELL_NAME.match(name)
            if match is None or name.startswith("$"):
                unnamed.append(name)
            else:
                arrays.add(match.group("array"))
    return arrays, unnamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist (yosys JSON)")
    parser.add_argument("source", help="converted RTL from write_verilog")
    parser.add_argument("output")
    parser.add_argument("--only", action="append", default=[], metavar="PREFIX",
                        help="configure only the arrays whose name starts with PREFIX, leave the rest unknown")
    args = parser.parse_args()

    arrays, unnamed = ram_arrays(args.netlist)
    if unnamed:
        sys.exit(f"configured_memories: {len(unnamed)} RAM cells carry no array name, first {unnamed[0]}")
    if not arrays:
        sys.exit("configured_memories: no RAM cells in the netlist")

    if args.only:
        kept = set()
        for prefix in args.only:
            matched = {name for name in arrays if name.startswith(prefix)}
            if not matched:
                sys.exit(f"configured_memories: no RAM array starts with {prefix}")
            kept |= matched
        unknown = arrays - kept
        arrays = kept
    else:
        unknown = set()

    lines = open(args.source).read().split("\n")
    found = set()
    result = []
    index = 0
    while index < len(lines):
        line = lines[index]
        result.append(line)
        index += 1
        match = DECLARATION.match(line)
        if match is None:
            continue
        raw = match.group("name")
        name = raw[1:].rstrip() if raw.startswith("\\") else raw
        if name not in arrays:
            continue
        found.add(name)
        counter = f"configured_{len(found)}"
        low, high = int(match.group("low")), int(match.group("high"))
        clear = [f"  integer {counter};"]
        body = f"    for ({counter} = {low}; {counter} <= {high}; {counter} = {counter} + 1) {raw}[{counter}] = 0;"
        # An array with initial contents gets its clearing loop at the head of
        # its own initial block, so the contents are written after it.
        if index < len(lines) and lines[index].strip() == "initial begin":
            result[-1:-1] = clear
            result.append(lines[index])
            result.append(body)
            index += 1
        else:
            result[-1:-1] = clear
            result += ["  initial begin", body, "  end"]

    missing = arrays - found
    if missing:
        sys.exit(f"configured_memories: {len(missing)} RAM arrays not found in {args.source}, "
                 f"first {sorted(missing)[0]}")
    with open(args.output, "w") as output:
        output.write("\n".join(result))
    print(f"configured_memories: {len(found)} RAM arrays start at their configured contents, "
          f"{len(unknown)} start unknown")


if __name__ == "__main__":
    main()
