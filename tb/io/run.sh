#!/usr/bin/env bash
# Build and run the I/O layer testbench in Verilator and Icarus, including its planted failure
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${IO_TB_DIR:-${BUILD:-build}/io/sim}
mkdir -p "$out"
sources="sim/ecp5/CLKDIVF.v sim/ecp5/DELAYF.v sim/ecp5/ECLKSYNCB.v sim/ecp5/EHXPLLL.v
         sim/ecp5/IDDRX2F.v sim/ecp5/ODDRX2F.v
         rtl/tpg_clocks.sv rtl/tpg_rx_pins.sv rtl/tpg_tx_pins.sv tb/io/tpg_io_tb.sv"
passed=0
failed=0

# Expect a run to print the given verdict and, for the planted failure, word mismatches
verdict() {
    local name=$1 expected=$2 log=$3
    shift 3
    "$@" > "$log" 2>&1
    if grep -q "tpg_io_tb: $expected" "$log" &&
       { [ "$expected" = PASS ] || grep -q "rx_left pair 0 bit 0: got" "$log"; }; then
        echo "$name: $expected as expected"
        passed=$((passed + 1))
    else
        echo "$name: expected $expected, see $log"
        tail -n 5 "$log"
        failed=$((failed + 1))
    fi
}

# Verilator
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tpg_io_tb \
        -Mdir "$out/verilator" -o tpg_io_tb $sources > "$out/verilator_build.log" 2>&1; then
    verdict "verilator" PASS "$out/verilator.log" "$out/verilator/tpg_io_tb"
    verdict "verilator +wrong_expected" FAIL "$out/verilator_wrong.log" "$out/verilator/tpg_io_tb" +wrong_expected
else
    echo "verilator: build failed, see $out/verilator_build.log"
    failed=$((failed + 2))
fi

# Icarus
if iverilog -g2012 -s tpg_io_tb -o "$out/tpg_io_tb.vvp" $sources > "$out/icarus_build.log" 2>&1; then
    verdict "icarus" PASS "$out/icarus.log" vvp -n "$out/tpg_io_tb.vvp"
else
    echo "icarus: build failed, see $out/icarus_build.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
