#!/usr/bin/env bash
# Control unit tests: arbiter, credit manager, register file and register port

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_control}
seed=${SEED:-1}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
rtl=${RTL_DIR:-$root/rtl}
only=${ONLY:-}

passed=0
failed=0

# Refuse to start without the sources and the kit's cell models
required=(
  "$rtl/fcp_pkg.sv" "$rtl/fcp_rr_arbiter.sv" "$rtl/fcp_credit_mgr.sv" "$rtl/fcp_regfile.sv"
  "$rtl/fcp_reg_core.sv" "$rtl/fcp_reg_port.sv" "$rtl/fcp_sync_bit.sv" "$rtl/fcp_reset_sync.sv"
  "$here/tb_rr_arbiter.sv" "$here/tb_credit_mgr.sv" "$here/tb_regs.sv"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)
for file in "${required[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if ! command -v verilator > /dev/null; then
  echo "FAIL verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build" || exit 1

cell_models=(
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)

# Build one testbench, run it, and require its PASS line
run_test() {
  local name=$1
  local top=$2
  local lanes=$3
  shift 3
  local dir=$build/$name
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    return
  fi
  rm -rf "$dir"
  echo "== $name: building ($lanes lanes)"
  if ! timeout 300 verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module "$top" -GNUM_LANES="$lanes" --Mdir "$dir" "$@" > "$dir.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $dir.build.log"
    tail -20 "$dir.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "== $name: running with seed $seed"
  timeout 60 "$dir/V$top" +verilator+seed+"$seed" 2>&1 | tee "$dir.run.log" | grep -v '^- '
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    echo "FAIL $name: exit status $status"
    failed=$((failed + 1))
  elif ! grep -q '^PASS ' "$dir.run.log"; then
    echo "FAIL $name: no PASS line"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
}

run_test arbiter_15 tb_rr_arbiter 15 \
  "$rtl/fcp_rr_arbiter.sv" "$here/tb_rr_arbiter.sv"

run_test credit_mgr_8 tb_credit_mgr 8 \
  "$rtl/fcp_pkg.sv" "$rtl/fcp_rr_arbiter.sv" "$rtl/fcp_credit_mgr.sv" "$here/tb_credit_mgr.sv"

run_test credit_mgr_15 tb_credit_mgr 15 \
  "$rtl/fcp_pkg.sv" "$rtl/fcp_rr_arbiter.sv" "$rtl/fcp_credit_mgr.sv" "$here/tb_credit_mgr.sv"

run_test regs_8 tb_regs 8 \
  "$rtl/fcp_pkg.sv" "$rtl/fcp_sync_bit.sv" "$rtl/fcp_reset_sync.sv" "$rtl/fcp_reg_port.sv" \
  "$rtl/fcp_reg_core.sv" "$rtl/fcp_regfile.sv" "$here/tb_regs.sv" "${cell_models[@]}"

run_test regs_4 tb_regs 4 \
  "$rtl/fcp_pkg.sv" "$rtl/fcp_sync_bit.sv" "$rtl/fcp_reset_sync.sv" "$rtl/fcp_reg_port.sv" \
  "$rtl/fcp_reg_core.sv" "$rtl/fcp_regfile.sv" "$here/tb_regs.sv" "${cell_models[@]}"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
