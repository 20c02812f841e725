#!/usr/bin/env bash
# Writes the top-level cases with the model's vector writer, and those with host traffic with fjord_host
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-tests/cases}
for name in clean busy seams worst_window crc_error lost_link drift reset_rx_left reset_rx_right; do
  PYTHONPATH=model python3 -m tpgmodel.vectors --case "$name" --out "$out/top_$name"
done
for name in registers register_resets write_interrupted clock_stopped table_update spy_freeze spy_enable \
    playback; do
  PYTHONPATH=model:host python3 -m tpgmodel.hostcases --case "$name" --out "$out/top_$name"
done
# table entries that share a low address byte with a core counter
PYTHONPATH=model:host python3 -m tpgmodel.hostcases --case table_entries --out "$out/top_table_entries"
# a second crossing zero in the checked part
PYTHONPATH=model:host python3 -m tpgmodel.hostcases --case crossing_zero --out "$out/top_crossing_zero"
# spy freezes asked for during the table load and just after a core reset
PYTHONPATH=model:host python3 -m tpgmodel.hostcases --case spy_startup --out "$out/top_spy_startup"
# whole output frames at a freeze and across re-arms, in busy traffic
PYTHONPATH=model:host python3 -m tpgmodel.hostcases --case spy_frames --out "$out/top_spy_frames"
# register freeze and playback requests written while the core is held in reset
PYTHONPATH=model:host python3 -m tpgmodel.hostcases --case spy_reset_requests --out "$out/top_spy_reset_requests"
# frames whose headers differ from the crossing number in bits 12 to 15 only
PYTHONPATH=model:host python3 -m tpgmodel.hostcases --case header_mismatch --out "$out/top_header_mismatch"
# power-up reads of every counter and table entry, run from random starts by tb/top/powerup.sh
PYTHONPATH=model:host python3 tb/top/powerup_case.py --out "$out/top_powerup"
