#!/usr/bin/env bash
# Datapath unit tests

set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build="$repo/build/unit_datapath"
mode=${1:-normal}

sources=(
  "$repo/rtl/fcp_pkg.sv"
  "$repo/rtl/macros/fakeram7_256x256.sv"
  "$repo/rtl/macros/fakeram7_256x32.sv"
  "$repo/rtl/macros/fakeram7_64x28.sv"
  "$repo/rtl/fcp_sram_256x256.sv"
  "$repo/rtl/fcp_sram_256x32.sv"
  "$repo/rtl/fcp_sram_64x28.sv"
  "$repo/rtl/fcp_free_list.sv"
  "$repo/rtl/fcp_desc_queues.sv"
  "$repo/rtl/fcp_packer.sv"
  "$repo/rtl/fcp_forward.sv"
  "$repo/rtl/fcp_xbar_out.sv"
  "$repo/rtl/fcp_datapath.sv"
  "$repo/tests/unit/datapath/tb_datapath.sv"
)

for file in "${sources[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "FAIL missing source $file"
    exit 1
  fi
done

# Build one lane count
build_config() {
  local lanes=$1
  local dir="$build/lanes$lanes"
  echo "building tb_datapath with $lanes lanes"
  mkdir -p "$dir"
  # Compile the model without C++ optimization, which saves more build time than it costs in the run
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_datapath -GNUM_LANES="$lanes" --Mdir "$dir" -o tb_datapath \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "${sources[@]}" > "$dir/build.log" 2>&1; then
    tail -n 30 "$dir/build.log"
    echo "FAIL build with $lanes lanes"
    exit 1
  fi
}

# Run once; succeed only on the testbench's PASS line
run_config() {
  local lanes=$1
  shift
  local dir="$build/lanes$lanes"
  local log="$dir/run${1:+_${1#+inject=}}.log"
  local status=0
  timeout 120 "$dir/tb_datapath" "$@" > "$log" 2>&1 || status=$?
  grep -v '^- ' "$log" || true
  if [[ $status -ne 0 ]] || ! grep -q "^PASS tb_datapath" "$log"; then
    return 1
  fi
  return 0
}

# With the argument "faults", run once per injected fault; each run must fail
if [[ "$mode" == "faults" ]]; then
  build_config 8
  failed=0
  for fault in data hold decision double underflow cells throughput latency lane_bound events release load stuck; do
    echo "injecting fault: $fault"
    if run_config 8 "+inject=$fault" > /dev/null; then
      echo "FAIL the $fault check passed with the fault injected"
      failed=1
    else
      echo "  caught: $(grep -m1 -E '^(ERROR|FAIL)' "$build/lanes8/run_$fault.log")"
    fi
  done
  if [[ $failed -ne 0 ]]; then
    echo "FAIL fault injection"
    exit 1
  fi
  echo "PASS fault injection: every check failed on its fault"
  exit 0
fi

# Run 8 lanes and 5 lanes, whose queue depth of 12 is not a power of two
passed=0
failed=0
for lanes in 8 5; do
  build_config "$lanes"
  echo "running tb_datapath with $lanes lanes"
  if run_config "$lanes"; then
    echo "PASS datapath $lanes lanes"
    passed=$((passed + 1))
  else
    echo "FAIL datapath $lanes lanes"
    failed=$((failed + 1))
  fi
done
echo "datapath: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
