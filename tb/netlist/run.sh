#!/usr/bin/env bash
# Fabric cell models against RTL, with planted model faults and unsupported settings that must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/cells
mkdir -p "$out"
passed=0
failed=0

for tool in yosys verilator iverilog vvp python3; do
    command -v "$tool" > /dev/null || { echo "cells: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# Netlist of the cell design, as the image's synthesis maps it
yosys -q -l "$out/yosys.log" \
    -p "read_slang tb/netlist/cells_design.sv --top cells_design" \
    -p "synth_ecp5 -top cells_design -nowidelut" \
    -p "rename cells_design cells_netlist" \
    -p "write_verilog -noattr $out/cells_netlist.v" \
    || { echo "cells: synthesis failed, see $out/yosys.log"; echo "0 passed, 1 failed"; exit 1; }

cells="LUT4 CCU2C TRELLIS_FF TRELLIS_DPR16X4 DP16KD MULT18X18D"

# Build against the models of one folder and run
run_cells() {
    local name=$1 models=$2
    local obj=$out/obj_$name
    local sources=()
    for cell in $cells; do
        sources+=("$models/$cell.v")
    done
    if ! verilator --binary --timing --top-module tb_cells -Wno-fatal -Wno-lint -Wno-style \
            --x-assign 0 --x-initial 0 --build-jobs 2 -Mdir "$obj" -o tb_cells \
            tb/netlist/cells_design.sv "$out/cells_netlist.v" "${sources[@]}" tb/netlist/tb_cells.sv \
            > "$obj.build.log" 2>&1; then
        echo "cells $name: build failed, see $obj.build.log"
        return 2
    fi
    "$obj/tb_cells" > "$out/$name.log" 2>&1
}

echo "== cells: models of sim/ecp5"
if run_cells models sim/ecp5; then
    grep -E "^tb_cells" "$out/models.log"
    passed=$((passed + 1))
else
    grep -E "^(FAIL|tb_cells)" "$out/models.log" | head -20
    failed=$((failed + 1))
fi

# Planted faults, one per copy of the models: name, cell, line to change, replacement
faults=(
    "readbeforewrite|DP16KD|                                out_a <= word_a;|                                out_a <= merge(word_a, data_in_a, address_a[1:0]);"
    "byte_lanes|DP16KD|        if (enables[1]) merge[17:9] = data[17:9];|        if (enables[0]) merge[17:9] = data[17:9];"
    "wide_halves|DP16KD|                        out_b <= memory[high_b];|                        out_b <= memory[low_b];"
    "carry_generate|CCU2C|    wire generate0  = INIT0[{2'b00, B0, A0}];|    wire generate0  = INIT0[{2'b00, A0, B0}];"
    "regset|TRELLIS_FF|    localparam SET_VALUE = (REGSET == \"SET\") ? 1'b1 : 1'b0;|    localparam SET_VALUE = 1'b0;"
    "signed_operand|MULT18X18D|    wire signed [18:0] extended_a = {SIGNEDA & operand_a[17], operand_a};|    wire signed [18:0] extended_a = {1'b0, operand_a};"
    "ram_write_address|TRELLIS_DPR16X4|            memory[WAD] <= DI;|            memory[RAD] <= DI;"
)

for fault in "${faults[@]}"; do
    IFS='|' read -r name cell original replacement <<< "$fault"
    models=$out/planted_$name
    rm -rf "$models"
    mkdir -p "$models"
    for model in $cells; do
        cp "sim/ecp5/$model.v" "$models/"
    done
    echo "== cells: planted fault $name in $cell, must fail"
    if ! grep -qxF "$original" "$models/$cell.v"; then
        echo "cells $name: the line to change is not in sim/ecp5/$cell.v"
        failed=$((failed + 1))
        continue
    fi
    python3 - "$models/$cell.v" "$original" "$replacement" <<'EOF'
import sys
path, original, replacement = sys.argv[1:]
lines = open(path).read().split("\n")
lines = [replacement if line == original else line for line in lines]
open(path, "w").write("\n".join(lines))
EOF
    run_cells "planted_$name" "$models"
    status=$?
    if [ $status -eq 1 ] && grep -q "^FAIL" "$out/planted_$name.log"; then
        grep -m 2 "^FAIL" "$out/planted_$name.log"
        echo "cells $name: caught"
        passed=$((passed + 1))
    else
        echo "cells $name: not caught (exit $status)"
        failed=$((failed + 1))
    fi
done

# Settings outside what the models implement must stop the run (Icarus, quick to build)
for mode in BAD_FF BAD_CARRY BAD_LUTRAM BAD_BRAM_WIDTH BAD_BRAM_REGMODE BAD_BRAM_WRITEMODE BAD_MULT; do
    log=$out/modes_$mode.log
    if iverilog -g2012 -D"$mode" -s tb_modes -o "$out/modes.vvp" tb/netlist/tb_modes.v \
            $(for cell in $cells; do echo "sim/ecp5/$cell.v"; done) > "$log" 2>&1 \
       && ! vvp -n "$out/modes.vvp" >> "$log" 2>&1 && grep -q "is not modelled" "$log"; then
        echo "cells $mode: $(grep -o '[A-Z0-9_]* tb_modes[^:]*: .* is not modelled' "$log" | head -1)"
        passed=$((passed + 1))
    else
        echo "cells $mode: the run did not stop, see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
