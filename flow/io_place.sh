#!/usr/bin/env bash
# Place and route the I/O layer on the LFE5U-85F and check where its primitives landed
set -euo pipefail
cd "$(dirname "$0")/.."

out=${IO_PLACE_DIR:-${BUILD:-build}/io/place}
lpf=${LPF:-constraints/fjord_tpg.lpf}
speed=${SPEED:-8}
mkdir -p "$out"

# Synthesis
sources="rtl/tpg_clocks.sv rtl/tpg_rx_pins.sv rtl/tpg_tx_pins.sv tb/io/tpg_io_place.sv"
yosys -q -l "$out/yosys.log" \
    -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v $sources --top tpg_io_place" \
    -p "synth_ecp5 -top tpg_io_place -json $out/io_place.json"

# Place and route
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --seed 1 --threads 2 \
    --json "$out/io_place.json" --lpf "$lpf" \
    --textcfg "$out/io_place.config" --write "$out/io_place_routed.json" \
    --log "$out/nextpnr.log" --quiet

# Bitstream. nextpnr accepts an LVDS output on a C/D pair, and only ecppack refuses it.
ecppack "$out/io_place.config" "$out/io_place.bit" 2> "$out/ecppack.log" || {
    echo "io_place: FAIL, ecppack: $(head -n 1 "$out/ecppack.log")"
    exit 1
}

# Edge clocks as nextpnr promoted them
expect_log() {
    grep -q "$1" "$out/nextpnr.log" || { echo "io_place: FAIL, nextpnr log lacks: $1"; exit 1; }
}
expect_log "Promoted 'rx_left_eclk' to bank 6 ECLK"
expect_log "Promoted 'rx_right_eclk' to bank 3 ECLK"
expect_log "Promoted 'tx_eclk' to bank 3 ECLK"

# Primitive sites in the routed netlist
python3 - "$out/io_place_routed.json" <<'EOF'
import json, re, sys

cells = json.load(open(sys.argv[1]))["modules"]["top"]["cells"]
site = {name: cell["attributes"].get("NEXTPNR_BEL", "") for name, cell in cells.items()}
errors = []

def expect(name, pattern):
    if not re.fullmatch(pattern, site.get(name, "")):
        errors.append(f"{name} at '{site.get(name, '')}', expected {pattern}")

expect("clocks.left_pll", r"X2/Y94/EHXPLL_LL")
expect("clocks.right_pll", r"X124/Y94/EHXPLL_LR")
expect("clocks.tx_pll", r"X125/Y4/EHXPLL_UR")
expect("clocks.rx_left_edge.sync", r"X0/Y\d+/ECLKSYNC\d_BK6")
expect("clocks.rx_right_edge.sync", r"X126/Y\d+/ECLKSYNC\d_BK3")
expect("clocks.tx_edge.sync", r"X126/Y\d+/ECLKSYNC\d_BK3")
expect("ref_clk_p$tr_io", r"X0/Y92/PIOC")

def gearing(port, mode, pio):
    io, logic = cells.get(f"{port}$tr_io"), cells.get(f"{port}$tr_io$IOL")
    if io is None or logic is None:
        errors.append(f"{port}: no I/O logic cell")
        return
    where = site[f"{port}$tr_io"]
    if not re.fullmatch(rf"X\d+/Y\d+/PIO[{pio}]", where):
        errors.append(f"{port} on {where}, expected PIO {pio}")
    if site[f"{port}$tr_io$IOL"] != where.replace("PIO", "IOLOGIC"):
        errors.append(f"{port}: I/O logic at {site[f'{port}$tr_io$IOL']}, pad at {where}")
    parameters = logic["parameters"]
    if parameters.get("IDDRXN.MODE", "NONE") != mode and parameters.get("ODDRXN.MODE", "NONE") != mode:
        errors.append(f"{port}: I/O logic is not {mode}")
    if mode == "IDDRX2" and "MOVE" not in logic["connections"]:
        errors.append(f"{port}: no dynamic delay")

for index in range(12):
    gearing(f"rx_data_p[{index}]", "IDDRX2", "AC")
for index in range(12, 24):
    gearing(f"rx_data_p[{index}]", "IDDRX2", "C")
for index in range(11):
    gearing(f"tx_data_p[{index}]", "ODDRX2", "A")
gearing("tx_clk_p", "ODDRX2", "A")

for error in errors:
    print(f"io_place: {error}")
if errors:
    sys.exit(f"io_place: FAIL, {len(errors)} placement errors")
print("io_place: 3 PLLs, 3 edge clocks, 24 IDDRX2F with DELAYF and 12 ODDRX2F on their sites")
EOF

grep "Max frequency" "$out/nextpnr.log" | tail -n 6
echo "io_place: PASS, speed grade $speed"
