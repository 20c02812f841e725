#!/usr/bin/env python3
"""Per-file line coverage of the RTL from merged Verilator data, checked against a bar."""
import argparse
import re
import sys
from pathlib import Path

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.+)' (\d+)$")
PROCEDURAL = re.compile(r"^\s*(always\w*|initial|final)\b", re.MULTILINE)
RECORDS = ("TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH")


class CoverageError(Exception):
    pass


def run_points(path):
    """Point keys of one run's coverage.dat, every line checked."""
    lines = path.read_text(errors="replace").splitlines()
    if not lines:
        raise CoverageError(f"{path} is empty")
    if lines[0] != HEADER:
        raise CoverageError(f"{path} does not start with '{HEADER}'")
    keys = set()
    for number, line in enumerate(lines[1:], start=2):
        match = POINT.match(line)
        if not match:
            raise CoverageError(f"{path} line {number} is not a coverage point: {line[:80]!r}")
        keys.add(match.group(1))
    if not keys:
        raise CoverageError(f"{path} holds no coverage points")
    return keys


def check_runs(paths):
    """Every run comes from the same model, so a run with fewer points was cut short."""
    reference = None
    for path in paths:
        keys = run_points(path)
        if not any("\x01f\x02rtl/" in key for key in keys):
            raise CoverageError(f"{path} has no point in rtl/")
        if reference is None:
            reference = (path, keys)
        elif keys != reference[1]:
            missing = len(reference[1] - keys) + len(keys - reference[1])
            raise CoverageError(f"{path} and {reference[0]} differ in {missing} points, "
                                "so one of them is incomplete or from another build")


def read_info(path):
    """Line hit counts per source file from an lcov file written by verilator_coverage."""
    lines = path.read_text(errors="replace").splitlines()
    if not lines:
        raise CoverageError(f"{path} is empty")
    files = {}
    current = None
    for number, line in enumerate(lines, start=1):
        if line == "end_of_record":
            if current is None:
                raise CoverageError(f"{path} line {number}: end_of_record outside a file record")
            current = None
            continue
        record, _, value = line.partition(":")
        if record not in RECORDS:
            raise CoverageError(f"{path} line {number} is not an lcov record: {line[:80]!r}")
        if record == "SF":
            if current is not None:
                raise CoverageError(f"{path} line {number}: file record of {current} not closed")
            current = value
            files.setdefault(current, {})
        elif record == "DA":
            fields = value.split(",")
            if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CoverageError(f"{path} line {number} is not a line count: {line[:80]!r}")
            line_number, count = int(fields[0]), int(fields[1])
            files[current][line_number] = max(count, files[current].get(line_number, 0))
    if current is not None:
        raise CoverageError(f"{path} ends inside the file record of {current}")
    return files


def table(info, sources):
    rows = []
    for source in sources:
        counts = info.get(source, {})
        if not counts and PROCEDURAL.search(Path(source).read_text()):
            raise CoverageError(f"{source} has procedural code but no line in the coverage data")
        covered = sum(1 for count in counts.values() if count > 0)
        rows.append((source, covered, len(counts)))
    return rows


def markdown(rows, covered, total):
    lines = ["| file | covered | lines | % |", "| --- | ---: | ---: | ---: |"]
    for source, hit, count in rows:
        percent = f"{100 * hit / count:.1f}" if count else "no line points"
        lines.append(f"| `{source}` | {hit} | {count} | {percent} |")
    lines.append(f"| total | {covered} | {total} | {100 * covered / total:.2f} |")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--info", type=Path, required=True, help="merged lcov file from verilator_coverage")
    parser.add_argument("--files", type=Path, default=Path("rtl/files.f"), help="RTL file list")
    parser.add_argument("--minimum", type=float, default=90.0, help="bar in percent of lines")
    parser.add_argument("--table", type=Path, help="write the per-file table here (Markdown)")
    parser.add_argument("runs", type=Path, nargs="+", help="coverage.dat of every run that was merged")
    arguments = parser.parse_args()

    try:
        check_runs(arguments.runs)
        info = read_info(arguments.info)
        if not arguments.files.is_file():
            raise CoverageError(f"no file list {arguments.files}")
        sources = [line.split("#")[0].strip() for line in arguments.files.read_text().splitlines()]
        sources = [source for source in sources if source.endswith(".sv")]
        if not sources:
            raise CoverageError(f"{arguments.files} lists no SystemVerilog file")
        rows = table(info, sources)
    except (CoverageError, OSError) as error:
        print(f"line_coverage: {error}")
        return 1

    covered = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    if total == 0:
        print("line_coverage: no RTL line in the coverage data")
        return 1
    text = markdown(rows, covered, total)
    if arguments.table:
        arguments.table.write_text(text)
    print(text, end="")

    percent = 100 * covered / total
    verdict = "meets" if percent >= arguments.minimum else "is below"
    print(f"line coverage {percent:.2f} % ({covered} of {total} lines over {len(arguments.runs)} runs) "
          f"{verdict} the bar of {arguments.minimum:g} %")
    return 0 if percent >= arguments.minimum else 2


if __name__ == "__main__":
    sys.exit(main())
