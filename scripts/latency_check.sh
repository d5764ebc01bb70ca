#!/usr/bin/env bash
# usage: scripts/latency_check.sh [--design DIR] [--limit N] OUTDIR
set -u

here=$(cd "$(dirname "$0")" && pwd)
design=$(dirname "$here")
limit=9
while [ $# -gt 1 ]; do
  case $1 in
    --design) design=$(cd "$2" && pwd); shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    *) break ;;
  esac
done

bench=latency_check
label=latency
usage="[--design DIR] [--limit N] OUTDIR"
plusargs=("+limit=$limit")
. "$here/icarus_common.sh"

# VERDICT
grep "^beat\|^first\|^later\|^inside\|^contents\|^latency" "$log"
if [ "$status" -ne 0 ]; then
  fail "simulation ended with status $status"
elif grep -q "^latency: .*FAIL" "$log"; then
  exit 1
elif ! grep -q "^latency: [0-9]* cycles (limit $limit): PASS$" "$log"; then
  fail "no result from the simulation"
fi
