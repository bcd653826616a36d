#!/usr/bin/env bash
# Netlist simulation
set -euo pipefail

# Arguments: work folder, top modules separated by commas, file list, time-out in seconds, plusargs
work_dir=$1
tops=$2
file_list=$3
timeout_s=$4
shift 4

top_options=()
for top in ${tops//,/ }; do
  top_options+=(--top "$top")
done
threads=${SIM_THREADS:-2}
mkdir -p "$work_dir/cache"

# Run in four states with zero delay, without the cells' specify blocks and timing checks
exec timeout --signal=TERM --kill-after=30 "$timeout_s" \
  poppy sim -f "$file_list" "${top_options[@]}" \
  --timescale 1ns/1ps -nospecify -notimingchecks \
  --threads "$threads" --build-threads "$threads" --cache "$work_dir/cache" \
  "$@"
