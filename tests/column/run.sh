#!/bin/bash
# Four-copy column simulation, which exits non-zero unless the run ends with COLUMN PASS
# Usage: tests/column/run.sh [--rtl FOLDER] [--out FOLDER]
set -u
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/column/run.sh [--rtl FOLDER] [--out FOLDER]"
  echo "COLUMN FAIL (usage)"
  exit 1
}

rtl=""
build=build/column
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --rtl) rtl=${2%/} ;;
    --out) build=$2 ;;
    *) usage ;;
  esac
  shift 2
done
mkdir -p "$build"

# Another RTL folder brings its own tree: the file list and the reference model are taken from
# beside it when that tree has them, because a functional ECO changes the model with the RTL.
list=design.json
reference=tb/sounding_reference_pkg.sv
if [ -n "$rtl" ]; then
  tree=$(dirname "$rtl")
  [ -f "$tree/design.json" ] && list=$tree/design.json
  [ -f "$tree/$reference" ] && reference=$tree/$reference
fi

# Top, design files and expected ID from design.json and the model it names, whose path is
# relative to the design.json, so that a tree is checked against its own ID.
[ -f "$list" ] || { echo "COLUMN FAIL (no $list)"; exit 1; }
design=$(python3 tests/design_top.py "$list") || { echo "COLUMN FAIL (no top, model ID or file list from $list)"; exit 1; }
read -r top expected_id design_files <<< "$design"
if [ -n "$rtl" ]; then
  design_files=$(for file in $design_files; do printf "%s " "${file/#rtl\//$rtl/}"; done)
  for file in $design_files; do
    [ -f "$file" ] || { echo "COLUMN FAIL (no design file $file)"; exit 1; }
  done
  echo "column: RTL from $rtl, file list $list, top $top, reference $reference"
fi
macro_models="tests/column/ICGx1_ASAP7_75t_L.v"
for model in models/fakeram7_2048x39.v models/fakeregfile_64x64.v; do
  case " $design_files " in
    *" $model "*) ;;
    *) macro_models="$macro_models $model" ;;
  esac
done

if ! verilator --binary --timing -Wno-fatal -j 2 --top-module sounding_column_tb \
    --Mdir "$build/obj" -o sounding_column_tb -DSOUNDING_TOP="$top" -DSOUNDING_ID="'h$expected_id" \
    $reference $macro_models $design_files tests/column/sounding_column_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 10 "%Error" "$build/build.log"
  echo "COLUMN FAIL (build, see $build/build.log)"
  exit 1
fi

"$build/obj/sounding_column_tb" > "$build/run.log" 2>&1
grep -v "^- " "$build/run.log"
if [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" != "COLUMN PASS" ]; then
  exit 1
fi
