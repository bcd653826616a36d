#!/bin/bash
# Build and run the link unit tests in Verilator; exits non-zero on any failure
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_link
threads=2

# Find the cell models that the clock gate and synchronizer wrappers need
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL run.sh: FLOW_HOME is not set, so the ASAP7 cell models cannot be found"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

sources="rtl/fcp_pkg.sv rtl/fcp_sync_bit.sv rtl/fcp_reset_sync.sv rtl/fcp_clk_gate.sv
  rtl/fcp_crc32_d128.sv rtl/fcp_os_decoder.sv rtl/fcp_partner_credit.sv rtl/fcp_rdy_out.sv
  rtl/fcp_async_fifo.sv rtl/fcp_cfg_cross.sv
  tests/unit/link/tb_crc32.sv tests/unit/link/tb_os_decoder.sv tests/unit/link/tb_partner_credit.sv
  tests/unit/link/tb_rdy_out.sv tests/unit/link/tb_cfg_cross.sv tests/unit/link/tb_async_fifo.sv
  tests/unit/link/tb_link_unit.sv"

cd "$root"
for file in $sources $models; do
  if [ ! -f "$file" ]; then
    echo "FAIL run.sh: missing $file"
    exit 1
  fi
done

# Build from scratch
echo "run.sh: building in $build"
rm -rf "$build/obj"
mkdir -p "$build"
start=$(date +%s)
if ! timeout 300 verilator --binary --timing -j $threads \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top tb_link_unit -Mdir "$build/obj" $sources $models > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL run.sh: build failed, see $build/build.log"
  exit 1
fi
echo "run.sh: built in $(( $(date +%s) - start )) s"

# Run; every test prints PASS or FAIL
timeout 120 "$build/obj/Vtb_link_unit" +verilator+seed+${SEED:-1} 2>&1 | tee "$build/run.log"
status=$?
if [ $status -ne 0 ]; then
  echo "FAIL run.sh: simulation exited with $status"
  exit 1
fi
for test in tb_crc32 tb_os_decoder tb_partner_credit tb_rdy_out tb_cfg_cross "tb_async_fifo frame" \
    "tb_async_fifo credit request" tb_link_unit; do
  if ! grep -q "^PASS $test" "$build/run.log"; then
    echo "FAIL run.sh: no PASS line from $test"
    exit 1
  fi
done
if grep -q "^FAIL" "$build/run.log"; then
  echo "FAIL run.sh: a test failed"
  exit 1
fi
echo "run.sh: all link unit tests passed in $(( $(date +%s) - start )) s"
