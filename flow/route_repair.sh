#!/usr/bin/env bash
# Hold and slew candidates at the fast corner in each mode, then the swaps at the slow corner,
# then the swaps applied to the routed database.
set -euo pipefail
stem=${OUT_DB%.odb}
openroad_cmd="openroad -no_init -no_splash -threads $THREADS -exit"

candidate_files=""
for mode in func shift; do
  REPAIR_SDC=constraints/harq_combiner_$mode.sdc REPAIR_CANDIDATES=${stem}_fast_$mode.txt \
    $openroad_cmd flow/route_repair_fast.tcl
  candidate_files="$candidate_files ${stem}_fast_$mode.txt"
done
REPAIR_CANDIDATE_FILES=$candidate_files $openroad_cmd flow/route_repair.tcl
$openroad_cmd flow/route_repair_apply.tcl
