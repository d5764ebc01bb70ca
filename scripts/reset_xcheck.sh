#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh [--design DIR] OUTDIR
set -u

here=$(cd "$(dirname "$0")" && pwd)
design=$(dirname "$here")
if [ "${1:-}" = "--design" ]; then
  design=$(cd "$2" && pwd)
  shift 2
fi

bench=reset_xcheck
label="reset xcheck"
usage="[--design DIR] OUTDIR"
plusargs=()
. "$here/icarus_common.sh"

# VERDICT
grep -v "^VCD\|\$finish called" "$log" | grep "^note\|^reset xcheck\|released\|checked"
result=$(grep -c "^reset xcheck: PASS$" "$log")
failed=$(grep -c "^reset xcheck: FAIL" "$log")
if [ "$status" -ne 0 ]; then
  fail "simulation ended with status $status"
elif [ "$failed" -ne 0 ]; then
  exit 1
elif [ "$result" -ne 1 ]; then
  fail "no result from the simulation"
fi
