#!/bin/bash
# Project checks on the final database, beside the sign-off command. A check that fails while its
# key stands in signoff/pending counts as open; any other failure makes the exit status 1.
set -u
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
log=build/flow/logs/project_checks
mkdir -p "$log"
passed=()
open=()
failed=()

pending_key() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

check() {
  local name=$1
  shift
  if "$@" > "$log/$name.log" 2>&1; then
    passed+=("$name")
    echo "pass  $name"
  elif pending_key "$name"; then
    open+=("$name")
    echo "open  $name (signoff/pending)"
  else
    failed+=("$name")
    echo "FAIL  $name (see $log/$name.log)"
  fi
}

check vt_share openroad -exit -no_init -threads 2 -python scripts/check_vt_share.py build/flow/9_final.odb
check broadcast python3 scripts/check_broadcast.py build/flow/9_final.odb
check scan_shift tests/scan/run.sh 9_final
check column tests/column/run.sh
check reset_xcheck tests/reset_xcheck/run.sh
check spares make -s check-spares SPARE_STAGE=9_final
check floorplan openroad -exit -no_init -threads "$threads" -python scripts/check_floorplan.py build/flow/9_final.odb
check utilization make -s check-utilization
check utilization_faults make -s check-utilization-faults
check lef_pins make -s check-lef
check clock_insertion make -s clock-report STAGE=9_final
check clock_branches make -s clock-branches STAGE=9_final
check clock_branches_faults make -s check-clock-branches-faults
check views make -s check-views
check views_faults make -s check-views-faults
check committed_views make -s check-committed-views
check column_layout make -s check-column-layout
check column_layout_faults make -s check-column-layout-faults
check column_timing make -s column-timing
check column_timing_faults make -s check-column-timing-faults

echo "project checks: ${#passed[@]} passed, ${#open[@]} open, ${#failed[@]} failed ${failed[*]}"
[ "${#failed[@]}" -eq 0 ]
