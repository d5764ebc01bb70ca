#!/usr/bin/env bash
# Run as: scripts/clock_tree.sh DB OUTDIR [SPEF_DIR]
set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 DB OUTDIR [SPEF_DIR]" >&2
  exit 2
fi
database=$(realpath "$1")
out_dir=$2
spef_dir=${3:-}
script=$(dirname "$(realpath "$0")")/clock_tree.tcl
threads=${THREADS:-2}
jobs=${JOBS:-4}
corners="slow typical fast"
modes="func shift"

if [ ! -f "$database" ]; then
  echo "FAIL clock_tree: no database $1" >&2
  exit 1
fi
mkdir -p "$out_dir"

# SESSIONS
run_session() {
  local corner=$1 mode=$2 name=$1_$2 spef=""
  if [ -n "$spef_dir" ]; then
    # The sign-off names its parasitics after the kit's corners.
    case $corner in
      slow) kit_corner=SS ;;
      typical) kit_corner=TT ;;
      fast) kit_corner=FF ;;
    esac
    spef=$spef_dir/$corner.spef
    [ -f "$spef" ] || spef=$spef_dir/$kit_corner.spef
    if [ ! -f "$spef" ]; then
      echo "FAIL parasitics: no $spef" > "$out_dir/$name.rpt"
      echo 1 > "$out_dir/$name.rc"
      return
    fi
  fi
  local start=$SECONDS
  CORNER=$corner MODE=$mode DB=$database SPEF=$spef OUT=$out_dir/$name.rpt \
    openroad -no_init -no_splash -threads "$threads" -exit "$script" > "$out_dir/$name.log" 2>&1
  echo $? > "$out_dir/$name.rc"
  echo $((SECONDS - start)) > "$out_dir/$name.time"
}

for corner in $corners; do
  for mode in $modes; do
    rm -f "$out_dir/${corner}_$mode".{rpt,rc,time,log}
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_session "$corner" "$mode" &
  done
done
wait

# SUMMARY
# A session counts only if it exited cleanly and its report ends with its verdict.
summary=$out_dir/summary.txt
failed=0
{
  echo "clock_tree on $database, $threads threads a session, $jobs sessions at once"
  for corner in $corners; do
    for mode in $modes; do
      name=${corner}_$mode
      rc=$(cat "$out_dir/$name.rc" 2>/dev/null || echo none)
      seconds=$(cat "$out_dir/$name.time" 2>/dev/null || echo "?")
      verdict=$(tail -n 1 "$out_dir/$name.rpt" 2>/dev/null)
      if [ "$rc" = 0 ] && [[ "$verdict" == "clock_tree $corner $mode: PASS"* ]]; then
        status=PASS
      else
        status=FAIL
        failed=$((failed + 1))
      fi
      echo
      echo "== $status $corner $mode (exit $rc, ${seconds} s)"
      if [ -f "$out_dir/$name.rpt" ]; then
        cat "$out_dir/$name.rpt"
      else
        echo "no report: see $name.log"
        tail -n 5 "$out_dir/$name.log" 2>/dev/null
      fi
    done
  done
  echo
  echo "clock_tree: $failed of 6 sessions failed"
} > "$summary"
cat "$summary"
[ "$failed" -eq 0 ]
