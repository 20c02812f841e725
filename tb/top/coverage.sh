#!/bin/bash
# Line coverage of the RTL by the top-level short run
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "coverage: $1"
    exit 1
}

for tool in verilator verilator_coverage python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

out=${BUILD:-build}/coverage
runs=$out/runs
rm -rf "$runs" "$out/annotated" "$out/merged.dat" "$out/merged.info" "$out/coverage.md"
mkdir -p "$runs"

# Short run on the coverage build
# Only passing runs leave data, so the two runs that must fail add nothing.
COVERAGE_DIR=$runs bash tb/top/short.sh > "$out/short.txt" 2>&1
status=$?
grep -E '^(== |[0-9]+ passed)' "$out/short.txt"
[ $status -eq 0 ] || fail "the short run failed, see $out/short.txt"
data=("$runs"/*.dat)
[ -f "${data[0]}" ] || fail "the short run left no coverage data in $runs"
echo "coverage: ${#data[@]} runs with data"

# Merge and annotate
verilator_coverage --write "$out/merged.dat" --write-info "$out/merged.info" "${data[@]}" \
    || fail "verilator_coverage could not merge the runs"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > "$out/annotate.txt" 2>&1 \
    || fail "verilator_coverage could not annotate the sources, see $out/annotate.txt"

# Table and bar
python3 tools/line_coverage.py --info "$out/merged.info" --table "$out/coverage.md" "${data[@]}" > "$out/result.txt"
status=$?
cat "$out/result.txt"
[ $status -eq 0 ] || exit $status

# A run cut short must stop the check, because verilator_coverage takes it silently.
truncated=$out/truncated
rm -rf "$truncated"
mkdir -p "$truncated"
cp "${data[@]}" "$truncated/"
first=$truncated/$(basename "${data[0]}")
head -n $(( $(wc -l < "$first") / 2 )) "$first" > "$first.part" && mv "$first.part" "$first"
if python3 tools/line_coverage.py --info "$out/merged.info" "$truncated"/*.dat > "$out/truncated.txt" 2>&1; then
    fail "a truncated run passed the check"
fi
grep -q 'differ in [0-9]* points' "$out/truncated.txt" || fail "the truncated run failed for another reason, see $out/truncated.txt"
cat "$out/truncated.txt"
echo "coverage: the truncated run was refused"
tail -n 1 "$out/result.txt"
