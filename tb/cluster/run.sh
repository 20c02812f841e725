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
  -Mdir "$out/obj" -o tb_cluster --top-module tb_cluster \
  rtl/tpg_pkg.sv rtl/tpg_geometry_pkg.sv rtl/tpg_cluster_pkg.sv \
  rtl/tpg_cluster_recip.sv rtl/tpg_cluster_delay.sv rtl/tpg_cluster_lane.sv \
  rtl/tpg_cluster_slot.sv rtl/tpg_cluster_final.sv rtl/tpg_cluster.sv \
  tb/cluster/tb_cluster.sv > "$out/verilator.log"

"$out/obj/tb_cluster" +verilator+quiet +vectors="$out/vectors.txt" "${plusargs[@]}" | tee "$out/sim.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/sim.log"
