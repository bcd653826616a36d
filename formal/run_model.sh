#!/bin/sh
# Murphi model run
set -eu

if [ $# -lt 3 ]; then
  echo "usage: run_model.sh MODEL NAME pass|EXPECTED_FAILURE [CONSTANT=value ...]" >&2
  exit 2
fi
model=$1
name=$2
expect=$3
shift 3

out=${MODEL_OUT:-build/model}
limit=${MODEL_LIMIT:-300}

# Check the tools and the model
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "$name: FAIL, $tool is not installed" >&2
    exit 1
  fi
done
if [ ! -f "$model" ]; then
  echo "$name: FAIL, no model $model" >&2
  exit 1
fi
mkdir -p "$out"

# Write the variant with its constants set
cp "$model" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : .*;" "$out/$name.m"; then
    echo "$name: FAIL, $model has no constant $constant" >&2
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$out/$name.m"
done
echo "$name: $model ${*:-(as written in the file)}"

# Generate and compile the verifier
rumur --threads 1 --deadlock-detection stuck --pack-state off \
  --output "$out/$name.c" "$out/$name.m"
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# Run it within the time limit
echo "$name: checking, at most $limit s"
start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, still running after $limit s" >&2
  exit 1
fi

# Read the outcome from the log
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$out/$name.log" | tail -n 1)
failure=$(grep -E '^[[:space:]]+(invariant ".*" failed|Assertion failed|deadlock$|liveness property ".*" violated|cover ".*" not hit)' "$out/$name.log" | head -n 1 | sed 's/^[[:space:]]*//' || true)
if [ -z "$failure" ]; then
  failure=$(sed -n '/error trace for the error:/{n;n;p;}' "$out/$name.log" | head -n 1 | sed 's/^[[:space:]]*//')
fi
if [ -z "$states" ]; then
  echo "$name: FAIL, no state count in $out/$name.log (exit $status)" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "$name: FAIL, $failure ($states, $seconds s, log $out/$name.log)" >&2
    exit 1
  fi
  echo "$name: pass, $states, $seconds s"
else
  if [ "$status" -eq 0 ] || [ -z "$failure" ]; then
    echo "$name: FAIL, expected \"$expect\" but found no error ($states, $seconds s)" >&2
    exit 1
  fi
  case $failure in
    *"$expect"*)
      echo "$name: fails as expected, $failure ($states, $seconds s)"
      ;;
    *)
      echo "$name: FAIL, expected \"$expect\" but got \"$failure\" ($states, $seconds s)" >&2
      exit 1
      ;;
  esac
fi
