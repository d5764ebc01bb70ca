#!/usr/bin/env bash
# The routed fix round: the sign-off's extraction of the routed database, hold and slew lists
# from one session a corner and mode, the edits with incremental routing, and the same sessions
# again on the result, whose figures go into the stage's report.
set -euo pipefail
stem=${OUT_DB%.odb}
half=$(( THREADS > 1 ? THREADS / 2 : 1 ))
openroad_cmd="openroad -no_init -no_splash -exit"
start=$SECONDS

extract() {
  DB=$1 SPEF=$2 $openroad_cmd -threads "$THREADS" eco/fix_extract.tcl
}

# list STAGE SPEF DB: the four sessions, fast first, since the slow ones read the fast lists
list_sessions() {
  local stage=$1 spef=$2 db=$3 pids=() corner mode hold_lists=""
  for corner in FF SS; do
    pids=()
    for mode in func shift; do
      if [ "$corner" = FF ]; then libs=$FAST_LIBS; else libs=$SLOW_LIBS; fi
      THREADS=$half IN_DB=$db FIX_SPEF=$spef CORNER=$corner MODE=$mode CORNER_LIBS="$libs" \
        MODE_SDC=constraints/harq_combiner_$mode.sdc FIX_LIST=${stem}_${stage}_${corner}_$mode.txt \
        FIX_HOLD_LISTS="$hold_lists" \
        $openroad_cmd -threads "$half" eco/fix_list.tcl > ${stem}_${stage}_${corner}_$mode.log 2>&1 &
      pids+=($!)
    done
    for pid in "${pids[@]}"; do
      wait "$pid" || { echo "a $stage session failed; see ${stem}_${stage}_*.log"; exit 1; }
    done
    hold_lists="${stem}_${stage}_FF_func.txt ${stem}_${stage}_FF_shift.txt"
  done
}

# BEFORE
extract "$IN_DB" "${stem}_before.spef"
list_sessions before "${stem}_before.spef" "$IN_DB"

# EDITS AND ROUTING
FIX_LISTS="$(ls ${stem}_before_*.txt | LC_ALL=C sort | tr '\n' ' ')" \
  $openroad_cmd -threads "$THREADS" eco/fix_apply.tcl

# AFTER
extract "$OUT_DB" "${stem}_after.spef"
list_sessions after "${stem}_after.spef" "$OUT_DB"

# REPORT
# The edit session reports its own time only. The stage's time covers both extractions and the
# eight timing sessions as well.
$PYTHON eco/fix_report.py "$stem" >> "$stem.rpt"
echo "run time           $((SECONDS - start)) s" >> "$stem.rpt"
cat "$stem.rpt"
