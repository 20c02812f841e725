#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutants.csv, then check that the project's own checks catch each one.

  tools/mutate.py draw --file PATH [--seed N]   add one row for a line of PATH, with an operator from the fixed list
  tools/mutate.py run [--only ID]               apply each row to a copy of the tree and run its check

A row stays in the table for good. It is skipped only when it no longer applies (its line is gone, recorded as such),
and a row marked equivalent stays listed. The run fails when a planted fault is not caught or cannot be run.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "note"]

# operator name -> (pattern on the line, replacement of the first match)
OPERATORS = {
    "equal-to-not-equal": (r"(?<![=!<>])==(?!=)", "!="),
    "not-equal-to-equal": (r"!=(?!=)", "=="),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "plus-to-minus": (r" \+ ", " - "),
    "less-to-greater": (r"(?<![<=]) < (?![<=])", " > "),
    "constant-plus-one": (r"\b(\d+)'d(\d+)\b", None),
    "invert-condition": (r"\bif \(", "if (!"),
    "lpf-io-type": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "lpf-site": (r'SITE "([A-Z]+)(\d+)"', None),
    "lpf-frequency": (r"FREQUENCY PORT \"(\w+)\" (\d+) MHZ", None),
    "negedge-to-posedge": (r"\bnegedge\b", "posedge"),
    "drop-last-and-term": (r" && ![\w\[\]]+;$", ";"),
}

# the check that must catch a fault in each file, by prefix
CHECKS = [
    ("constraints/", "python3 tools/check_pins.py --lpf constraints/fjord_tpg.lpf"),
    ("rtl/tpg_sort12", "bash tb/front/run.sh"),
    ("rtl/tpg_decode", "bash tb/front/run.sh"),
    ("rtl/tpg_histogram", "bash tb/histogram/run.sh"),
    ("rtl/tpg_cluster", "bash tb/cluster/run.sh"),
    ("rtl/tpg_rx_", "bash tb/rx/run.sh"),
    ("rtl/tpg_timing", "bash tb/rx/run.sh"),
    ("rtl/tpg_clocks", "bash tb/io/run.sh"),
    ("rtl/tpg_host_", "bash tb/host/run.sh"),
    ("rtl/tpg_reg_", "bash tb/host/run.sh"),
    ("rtl/tpg_reset_stretch", "bash tb/host/run.sh"),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    sys.exit(f"mutate: no check is named for {path}")


def mutate_line(operator, line):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "constant-plus-one":
        text = f"{match.group(1)}'d{int(match.group(2)) + 1}"
    elif operator == "lpf-site":
        text = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    elif operator == "lpf-frequency":
        text = f'FREQUENCY PORT "{match.group(1)}" {int(match.group(2)) // 2} MHZ'
    else:
        text = replacement
    return line[:match.start()] + text + line[match.end():]


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def draw(path, seed):
    rows = read_table()
    rng = random.Random(f"{seed}:{path}:{len(rows)}")
    lines = (ROOT / path).read_text().splitlines()
    candidates = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        for operator in OPERATORS:
            mutated = mutate_line(operator, line)
            if mutated is not None and mutated != line:
                candidates.append((number, operator, line, mutated))
    if not candidates:
        sys.exit(f"mutate: no line of {path} takes an operator")
    number, operator, line, mutated = rng.choice(candidates)
    row = {"id": str(len(rows) + 1), "file": path, "line": str(number), "operator": operator,
           "original": line.strip(), "mutated": mutated.strip(), "check": check_for(path), "note": ""}
    rows.append(row)
    write_table(rows)
    print(f"drawn {row['id']}: {path}:{number} {operator}")


def run(only):
    rows = read_table()
    if not rows:
        sys.exit("mutate: the table is empty")
    failures = 0
    # the copies go under BUILD, and each copy's check writes to its own build/
    build = ROOT / os.environ.get("BUILD", "build")
    for row in rows:
        if only and row["id"] != only:
            continue
        if row["note"].startswith(("equivalent", "line gone")):
            print(f"mutant {row['id']}: listed as {row['note']}, not run")
            continue
        copy = build / "mutants" / row["id"]
        if copy.exists():
            shutil.rmtree(copy)
        ignore = shutil.ignore_patterns("build", build.name, ".git", "__pycache__")
        shutil.copytree(ROOT, copy, ignore=ignore, symlinks=True)
        (copy / "build").mkdir()
        target = copy / row["file"]
        lines = target.read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            print(f"mutant {row['id']}: FAIL, line {row['file']}:{row['line']} no longer reads as drawn")
            failures += 1
            continue
        ending = "\n" if lines[index].endswith("\n") else ""
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["mutated"] + ending
        target.write_text("".join(lines))
        result = subprocess.run(row["check"], shell=True, cwd=copy, env=dict(os.environ, BUILD="build"),
                                capture_output=True, text=True, timeout=1800)
        log = copy / "build" / "mutant.log"
        log.write_text(result.stdout + result.stderr)
        if result.returncode == 0:
            print(f"mutant {row['id']}: FAIL, not caught by '{row['check']}' ({row['file']}:{row['line']})")
            failures += 1
        else:
            print(f"mutant {row['id']}: caught by '{row['check']}' (exit {result.returncode})")
    print(f"mutants: {failures} not caught or not run")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--file", required=True)
    draw_parser.add_argument("--seed", type=int, default=1)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.file, args.seed)
        return 0
    return run(args.only)


if __name__ == "__main__":
    sys.exit(main())
