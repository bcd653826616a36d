#!/usr/bin/env bash
# Run one of the project's own checks; a failure passes only when tb/pending lists it
# usage: listed_miss.sh KEY COMMAND...
set -u
key=$1
shift
echo "check $key: $*"
if "$@"; then
  echo "check $key: passed"
  exit 0
fi
row=$(grep -E "^${key}[[:space:]]" tb/pending 2>/dev/null || true)
if [ -n "$row" ]; then
  echo "check $key: FAILED, listed in tb/pending: ${row#"$key"}"
  exit 0
fi
echo "check $key: FAILED and not listed in tb/pending"
exit 1
