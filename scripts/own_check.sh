#!/usr/bin/env bash
# Run one of the project's own sign-off checks
# A failing check is let through only while its key stands in signoff/pending, so that make signoff stops on any
# miss that is not listed.
set -uo pipefail
cd "$(dirname "$0")/.."

key=$1
shift
echo "own check $key: $*"
if "$@"; then
  echo "own check $key: PASS"
  exit 0
fi
if grep -q "^$key[[:space:]]" signoff/pending; then
  echo "own check $key: FAIL, listed in signoff/pending"
  exit 0
fi
echo "own check $key: FAIL, not listed in signoff/pending"
exit 1
