#!/usr/bin/env bash
# Cluster unit testbench. Arguments starting with + go to the simulation
# (+corrupt=N), the others to the vector generator (--count, --seed, --overfull).
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-${BUILD:-build}/cluster}
mkdir -p "$out"
export PYTHONPATH="$PWD/model"

plusargs=()
generator_args=()
for arg in "$@"; do
  case "$arg" in
    +*) plusargs+=("$arg") ;;
    *)  generator_args+=("$arg") ;;
  esac
done

python3 tb/cluster/gen_vectors.py "$out/vectors.txt" "${generator_args[@]}"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
  --x-initial unique -Mdir "$out/obj" -o tb_cluster --top-module tb_cluster \
  rtl/tpg_pkg.sv rtl/tpg_geometry_pkg.sv rtl/tpg_cluster_pkg.sv \
  rtl/tpg_cluster_recip.sv rtl/tpg_cluster_delay.sv rtl/tpg_cluster_lane.sv \
  rtl/tpg_cluster_slot.sv rtl/tpg_cluster_final.sv rtl/tpg_cluster.sv \
  tb/cluster/tb_cluster.sv > "$out/verilator.log"

"$out/obj/tb_cluster" +verilator+quiet +vectors="$out/vectors.txt" "${plusargs[@]}" | tee "$out/sim.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/sim.log"

# Power-up from arbitrary flip-flop and RAM contents
# Every register and RAM starts random for its seed, and the reset is held for
# the three edges that a clock starting at PLL lock gives.
python3 tb/cluster/gen_vectors.py "$out/powerup.txt" --powerup
seeds=(1 2 3 4 5 6 7 8)
clean=0
for seed in "${seeds[@]}"; do
  log=$out/powerup_$seed.log
  "$out/obj/tb_cluster" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +reset_edges=3 +vectors="$out/powerup.txt" > "$log" 2>&1 || true
  if grep -q "^[0-9]* passed, 0 failed$" "$log"; then
    clean=$((clean + 1))
  else
    echo "power-up seed $seed failed:"
    grep -E "^FAIL|passed, [0-9]* failed$" "$log" | head -5
  fi
done
echo "power-up: ${#seeds[@]} seeds, $clean passed, $((${#seeds[@]} - clean)) failed"
[ "$clean" -eq "${#seeds[@]}" ]
