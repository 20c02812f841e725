#!/usr/bin/env bash
# Place and route of the whole image, or packing only
#   flow/pnr.sh [--pack-only] [--speed 8|7] [--seed N] [--router router1|router2] [--netlist JSON] [--out DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

speed=8
seed=1
router=router1
netlist=${BUILD:-build}/synth/fjord_tpg_top.json
out=${BUILD:-build}/pnr
mode=full
while [ $# -gt 0 ]; do
  case "$1" in
    --pack-only) mode=pack; shift ;;
    --speed) speed=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --router) router=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "pnr.sh: unknown option $1"; exit 2 ;;
  esac
done

lpf=constraints/fjord_tpg.lpf
routed_lpf=constraints/fjord_tpg_routed.lpf
[ -f "$netlist" ] || { echo "pnr.sh: missing $netlist (run make synth)"; exit 1; }
mkdir -p "$out"

python3 tools/check_pins.py --lpf "$lpf"

if [ "$mode" = pack ]; then
  nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --json "$netlist" --lpf "$lpf" \
    --pack-only --log "$out/nextpnr.log" --quiet
  python3 tools/pnr_report.py --pack-only "$out/nextpnr.log" | tee "$out/summary.txt"
  exit 0
fi

stamp="$out/pnr.stamp"
if python3 tools/stamp.py check "$stamp" -e "$speed $seed $router $(nextpnr-ecp5 --version 2>&1)" -- "$netlist" "$lpf" flow/pnr.sh flow/floorplan.py "$routed_lpf" \
   && [ -f "$out/summary.txt" ] && [ -f "$out/fjord_tpg_top.bit" ]; then
  echo "pnr: inputs unchanged, keeping $out"
  cat "$out/summary.txt"
  exit 0
fi
rm -f "$stamp" "$out/placed.json" "$out/routed.json" "$out/report.json" "$out/fjord_tpg_top.config" "$out/fjord_tpg_top.bit"

# Each step has a time limit, because the static placer's strict legalisation has run for hours on some seeds
# without finishing. A step stopped at its limit leaves no placement or route, so the run fails.
place_seconds=${PNR_PLACE_SECONDS:-9000}
route_seconds=${PNR_ROUTE_SECONDS:-36000}

# --placer static placed 45k LUTs faster than the default here, with less wire.
# The placement is written first, so that it can be routed again on its own.
step=0
timeout --kill-after=60 "$place_seconds" nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --seed "$seed" --json "$netlist" \
  --lpf "$lpf" --placer static --pre-place flow/floorplan.py --no-route --write "$out/placed.json" \
  --placed-svg "$out/placement.svg" --log "$out/place.log" --quiet || step=$?
if [ "$step" -eq 124 ]; then
  echo "pnr: placement stopped at its limit of $place_seconds s (PNR_PLACE_SECONDS)"
  rm -f "$out/placed.json"
elif [ "$step" -ne 0 ]; then
  echo "pnr: placement exited with $step"
fi

# A placed netlist keeps the router of the placement run in its settings, and
# that setting wins over --router, so it is rewritten here. A netlist read with
# --no-pack keeps no PLL-derived clock constraint, so the routed LPF puts every
# global clock net at its target again.
if [ -f "$out/placed.json" ]; then
  sed "s/\"router\": \"router1\"/\"router\": \"$router\"/" "$out/placed.json" > "$out/placed_route.json"
  step=0
  timeout --kill-after=60 "$route_seconds" nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --json "$out/placed_route.json" \
    --lpf "$lpf" --lpf "$routed_lpf" --no-pack --no-place --router "$router" --threads 3 --report "$out/report.json" \
    --detailed-timing-report --textcfg "$out/fjord_tpg_top.config" --write "$out/routed.json" \
    --log "$out/nextpnr.log" --quiet || step=$?
  if [ "$step" -eq 124 ]; then
    echo "pnr: routing stopped at its limit of $route_seconds s (PNR_ROUTE_SECONDS)"
    rm -f "$out/routed.json" "$out/report.json" "$out/fjord_tpg_top.config"
  elif [ "$step" -ne 0 ]; then
    echo "pnr: routing exited with $step"
  fi
  rm -f "$out/placed_route.json"
else
  cp "$out/place.log" "$out/nextpnr.log"
fi

# Every check below must pass for the run to pass, and only a passing run is
# stamped, so a rerun on the same inputs never repeats a failure as a pass.
status=0
python3 tools/pnr_report.py "$out/nextpnr.log" --report "$out/report.json" > "$out/summary.txt" || status=$?
cat "$out/summary.txt"
[ "$status" -ne 1 ] || exit 1

# routed delays of the clock-domain crossings
cdc=0
python3 tools/cdc_report.py "$out/report.json" --netlist "$out/routed.json" | tee "$out/cdc.txt" || cdc=$?
[ "$cdc" -ne 1 ] || exit 1
[ "$cdc" -eq 0 ] || status=2
if [ -f "$out/routed.json" ]; then
  python3 tools/placement_png.py "$out/routed.json" "$out/placement.png" --scale 5 || true
fi

# nextpnr writes no configuration when a clock misses its target
rm -f "$out/fjord_tpg_top.bit"
if [ -f "$out/fjord_tpg_top.config" ]; then
  ecppack "$out/fjord_tpg_top.config" "$out/fjord_tpg_top.bit" || status=2
else
  echo "pnr: no configuration written, so no bitstream"
fi
[ -f "$out/fjord_tpg_top.bit" ] || status=2
echo "pnr: exit status $status"
[ "$status" -eq 0 ] || exit "$status"
python3 tools/stamp.py write "$stamp" -e "$speed $seed $router $(nextpnr-ecp5 --version 2>&1)" -- "$netlist" "$lpf" flow/pnr.sh flow/floorplan.py "$routed_lpf"
