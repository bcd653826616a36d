#!/usr/bin/env bash
# Run one of the project's own checks; a failure passes only when signoff/pending lists it
# usage: listed_miss.sh KEY COMMAND...
set -u
key=$1
shift
echo "check $key: $*"
if "$@"; then
  echo "check $key: passed"
  exit 0
fi
row=$(grep -E "^${key}[[:space:]]" signoff/pending 2>/dev/null || true)
if [ -n "$row" ]; then
  echo "check $key: FAILED, listed in signoff/pending: ${row#"$key"}"
  exit 0
fi
echo "check $key: FAILED and not listed in signoff/pending"
exit 1
