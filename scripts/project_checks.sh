#!/bin/bash
# Project checks on the final database, beside the sign-off command. A check that fails while its
# key stands in signoff/pending counts as open; any other failure makes the exit status 1.
#
# scripts/project_checks.sh [BUILD]    (BUILD defaults to $BUILD, else build/flow)
# For another level's build folder, with every stage in it (make rev2-project-checks, u6-project-checks):
#   CHECK_RTL=build/rev2/tree/rtl COMMITTED_VIEWS=views/rev2 FINAL_ONLY=0 scripts/project_checks.sh build/rev2/flow
# After a metal-only ECO, SPARES_USED=<list of used spares> and SPARES_REFERENCE=<start database>
# hold the used spares to the database that the ECO started from.
set -u
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
build=${1:-${BUILD:-build/flow}}
build=${build%/}
rtl=${CHECK_RTL:-}
rtl=${rtl%/}
committed=${COMMITTED_VIEWS:-views}

# Flow settings: those that the tree's design.json names, else FLOW_CONFIG, else the block's. A
# FLOW_CONFIG that disagrees with the tree stops the checks, because make exports its own to every
# recipe and a caller's make may hold the block's.
flow_config=${FLOW_CONFIG:-flow/config.mk}
tree_design=""
[ -z "$rtl" ] || tree_design=$(dirname "$rtl")/design.json
if [ -n "$tree_design" ] && [ -f "$tree_design" ]; then
  named=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["config"])' "$tree_design") || {
    echo "project checks: no flow settings named in $tree_design"
    exit 1
  }
  if [ -n "${FLOW_CONFIG:-}" ] && [ "$FLOW_CONFIG" != "$named" ]; then
    echo "project checks: FLOW_CONFIG is $FLOW_CONFIG, but $tree_design names $named"
    exit 1
  fi
  flow_config=$named
fi
[ -f "$flow_config" ] || { echo "project checks: no flow settings $flow_config"; exit 1; }
export FLOW_CONFIG=$flow_config
used=${SPARES_USED:-}
reference=${SPARES_REFERENCE:-}
log=$build/logs/project_checks
mkdir -p "$log" "$build/reports"
passed=()
open=()
failed=()

# Another build folder is taken to hold only the final products (FINAL_ONLY=0 if it holds every
# stage). Make is told never to remake them, because their rules would run the flow again from
# the stages before, which are not there. The clock faults then go on the final database.
final_only=${FINAL_ONLY:-0}
[ "$build" = build/flow ] || final_only=${FINAL_ONLY:-1}
guards=()
clock_fault_stage=6_cts
if [ "$final_only" = 1 ]; then
  for product in odb def v spef sdc gds; do
    guards+=(-o "$build/9_final.$product")
  done
  clock_fault_stage=9_final
fi
# Make gets the tree's RTL exactly as make u6-STAGE gives it, so that no stage key changes.
make_settings=(B="$build" FLOW_CONFIG="$flow_config")
if [ -n "$rtl" ]; then
  rtl_files=$(LC_ALL=C ls "$rtl"/*.sv | tr '\n' ' ')
  [ -n "$rtl_files" ] || { echo "project checks: no RTL in $rtl"; exit 1; }
  make_settings+=(RTL_FILES="$rtl_files")
fi
run_make() {
  make -s "${guards[@]}" "${make_settings[@]}" "$@"
}

spare_arguments=()
[ -z "$used" ] || spare_arguments=(SPARES_USED="$used" SPARES_REFERENCE="$reference")
echo "build folder $build (final products only: $final_only), RTL ${rtl:-rtl}, committed views $committed," \
  "used spares ${used:-none}, flow settings $flow_config"

# Scratch files of another build folder stay inside it.
scratch=build/checks
[ "$build" = build/flow ] || scratch=$build/checks

# A row keyed checks:LEVEL:NAME holds for one sign-off level (CHECK_LEVEL), one keyed NAME for all.
level=${CHECK_LEVEL:-sounding_correlator}
pending_key() {
  [ -f signoff/pending ] && grep -q -e "^$1[[:space:]]" -e "^checks:$level:$1[[:space:]]" signoff/pending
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

check vt_share openroad -exit -no_init -threads 2 -python scripts/check_vt_share.py "$build/9_final.odb"
check broadcast python3 scripts/check_broadcast.py "$build/9_final.odb" --build "$scratch/broadcast"
check scan_shift tests/scan/run.sh 9_final --build "$build" ${rtl:+--rtl "$rtl"}
if [ -n "$rtl" ]; then
  check column tests/column/run.sh --rtl "$rtl" --out "$build/checks/column"
  check reset_xcheck tests/reset_xcheck/run.sh --rtl "$rtl" --out "$build/checks/reset_xcheck"
else
  check column tests/column/run.sh
  check reset_xcheck tests/reset_xcheck/run.sh
fi
check spares run_make check-spares SPARE_STAGE=9_final "${spare_arguments[@]}"
check floorplan openroad -exit -no_init -threads "$threads" -python scripts/check_floorplan.py "$build/9_final.odb"
check utilization run_make check-utilization
check utilization_faults run_make check-utilization-faults
check lef_pins run_make check-lef
check clock_insertion run_make clock-report STAGE=9_final
check clock_skew run_make check-clock-skew STAGE=9_final
check clock_branches run_make clock-branches STAGE=9_final
check clock_branches_faults run_make check-clock-branches-faults CLOCK_FAULT_STAGE=$clock_fault_stage
check views run_make check-views
check views_faults run_make check-views-faults
check committed_views run_make check-committed-views COMMITTED_VIEWS="$committed"
check column_layout run_make check-column-layout
check column_layout_faults run_make check-column-layout-faults
check column_timing run_make column-timing
check column_timing_faults run_make check-column-timing-faults

echo "project checks: ${#passed[@]} passed, ${#open[@]} open, ${#failed[@]} failed ${failed[*]}"
[ "${#failed[@]}" -eq 0 ]
