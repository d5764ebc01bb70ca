#!/usr/bin/env bash
# Hold candidates at the fast corner in each mode, then the swaps at the slow corner, then the
# swaps applied to the routed database.
set -euo pipefail
stem=${OUT_DB%.odb}
openroad_cmd="openroad -no_init -no_splash -threads $THREADS -exit"

candidate_files=""
for mode in func shift; do
  ECO_SDC=constraints/harq_combiner_$mode.sdc ECO_CANDIDATES=${stem}_hold_$mode.txt \
    $openroad_cmd flow/eco_hold.tcl
  candidate_files="$candidate_files ${stem}_hold_$mode.txt"
done
ECO_CANDIDATE_FILES=$candidate_files $openroad_cmd flow/eco.tcl
$openroad_cmd flow/eco_apply.tcl
