#!/bin/sh
# Formal job run
set -eu

if [ $# -ne 4 ]; then
  echo "usage: run_proof.sh SBY_FILE TASK pass|fail EXPECTED_LINE" >&2
  exit 2
fi
sby_file=$1
task=$2
expect=$3
wanted=$4

out=${PROOF_OUT:-build/proof}
limit=${PROOF_LIMIT:-600}
jobs=${PROOF_JOBS:-2}
name=$(basename "$sby_file" .sby)_$task
log=$out/$name.log

# Check the tools and the job file
for tool in sby yosys yosys-smtbmc yices-smt2 yosys-abc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "$name: FAIL, $tool is not installed" >&2
    exit 1
  fi
done
if [ ! -f "$sby_file" ]; then
  echo "$name: FAIL, no job file $sby_file" >&2
  exit 1
fi
mkdir -p "$out"

# Run the task within the time limit
echo "$name: running, at most $limit s, log in $log"
start=$(date +%s)
status=0
timeout "$limit" sby -f -j "$jobs" --prefix "$out/$(basename "$sby_file" .sby)" "$sby_file" "$task" \
  > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, still running after $limit s" >&2
  exit 1
fi

# Read the outcome from the log
done_line=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$log" | tail -n 1 || true)
grep -E 'summary: +(successful|engine_|failed assertion|reached cover|unreached cover|counterexample)' "$log" \
  | sed 's/^SBY *[0-9:]* //' || true
case $expect in
  pass) outcome="DONE (PASS, rc=0)" ;;
  fail) outcome="DONE (FAIL, rc=2)" ;;
  *) echo "$name: FAIL, unknown expectation $expect" >&2; exit 2 ;;
esac
if [ "$done_line" != "$outcome" ]; then
  echo "$name: FAIL, expected $outcome but sby gave ${done_line:-no result} (exit $status, $seconds s)" >&2
  exit 1
fi
if ! grep -q "summary: .*$wanted" "$log"; then
  echo "$name: FAIL, $done_line without \"$wanted\" ($seconds s)" >&2
  exit 1
fi
if [ "$expect" = pass ]; then
  echo "$name: pass, $wanted ($seconds s)"
else
  echo "$name: fails as expected, $wanted ($seconds s)"
fi
