#!/bin/bash
# Four-state reset simulation of the RTL; exits non-zero unless the run ends with RESET XCHECK PASS.
# Usage: tests/reset_xcheck/run.sh [--rtl FOLDER] [--out FOLDER] [--damage x_input|no_reset]
set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/reset_xcheck/run.sh [--rtl FOLDER] [--out FOLDER] [--damage x_input|no_reset]"

fail() {
  echo "$1"
  echo "RESET XCHECK FAIL"
  exit 1
}

damage=""
rtl=""
build=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$usage"
  case "$1" in
    --damage) damage=$2 ;;
    --rtl) rtl=${2%/} ;;
    --out) build=$2 ;;
    *) fail "$usage" ;;
  esac
  shift 2
done
case "$damage" in
  ""|x_input|no_reset) ;;
  *) fail "unknown damage '$damage'" ;;
esac

[ -n "$build" ] || build=build/checks/reset_xcheck${damage:+_$damage}
rm -rf "$build"
mkdir -p "$build/rtl"

command -v iverilog >/dev/null || fail "iverilog not found"

# Another RTL folder takes the file list, top and model of its own tree when that tree has a
# design.json. The model's path is relative to the design.json, and the model gives the ID that
# the top must read out.
list=design.json
[ -n "$rtl" ] && [ -f "$(dirname "$rtl")/design.json" ] && list=$(dirname "$rtl")/design.json
design=$(python3 tests/design_top.py "$list") || fail "no top, model ID or design file list from $list"
read -r top expected_id design_files <<< "$design"
source_dir=rtl
if [ -n "$rtl" ]; then
  source_dir=$rtl
  design_files=$(for file in $design_files; do printf "%s " "${file/#rtl\//$rtl/}"; done)
  for file in $design_files; do
    [ -f "$file" ] || fail "no design file $file"
  done
  echo "reset xcheck: RTL from $rtl, file list $list, top $top"
fi

# Icarus 13 stops on three constructs of the RTL: a bit of a two-dimensional packed port taken at two
# loop indexes (operand_crossbar), a part of an element of a two-dimensional packed array taken at
# loop indexes (operand_buffer with pointer copies) and a for loop without an initial statement
# (leakage_engine, where it crashes). We simulate run-time copies with the same logic written the
# long way. A file that no longer holds the construct is used as it is.
compat_copy() {
  local file=$1
  shift
  local copy="$build/rtl/$(basename "$file")"
  sed "$@" "$file" > "$copy"
  if ! cmp -s "$file" "$copy"; then
    design_files=$(echo "$design_files" | sed "s#$file#$copy#")
  fi
}

if grep -q 'select\[unit\]\[index\]' "$source_dir/operand_crossbar.sv"; then
  compat_copy "$source_dir/operand_crossbar.sv" \
    -e 's/^\(\s*\)logic \[31:0\]\[19:0\] candidates;/&\n\1logic [32*MAC_UNITS-1:0] first_flat;\n\1logic [32*MAC_UNITS-1:0] second_flat;\n\1assign first_flat = first_select;\n\1assign second_flat = second_select;/' \
    -e 's/first_select\[unit\]\[index\]/first_flat[32 * unit + index]/' \
    -e 's/second_select\[unit\]\[index\]/second_flat[32 * unit + index]/'
  grep -q 'first_flat = first_select' "$build/rtl/operand_crossbar.sv" ||
    fail "operand_crossbar.sv changed, the flattening rewrite no longer fits"
fi
compat_copy "$source_dir/leakage_engine.sv" -e 's/for (; \([a-z_]*\) </for (\1 = \1; \1 </'

# The slots and the pointer copies are only ever taken an element at a time, so unpacked arrays
# hold the same logic.
if grep -q 'oldest_copy\[copy\]\[1:0\]' "$source_dir/operand_buffer.sv"; then
  compat_copy "$source_dir/operand_buffer.sv" \
    -e 's/^\(\s*\)logic \[2:0\]\[319:0\]\(\s*\)slot;/\1logic [319:0]\2slot [3];/' \
    -e 's/^\(\s*\)logic \[POINTER_COPIES-1:0\]\[2:0\] oldest_copy;/\1logic [2:0] oldest_copy [POINTER_COPIES];/'
  [ "$(grep -c 'slot \[3\];\|oldest_copy \[POINTER_COPIES\];' "$build/rtl/operand_buffer.sv")" = 2 ] ||
    fail "operand_buffer.sv changed, the unpacking rewrite no longer fits"
fi

# no_reset plants an RTL fault in a run-time copy: the south buffer count loses its reset.
if [ "$damage" = no_reset ]; then
  compat_copy "$source_dir/results_chain.sv" -e 's/^\(\s*\)out_count <= 2.d0;/\1out_count <= out_count;/'
  grep -q "out_count <= out_count;" "$build/rtl/results_chain.sv" || fail "damage no_reset did not apply"
fi

plusargs=""
if [ "$damage" = x_input ]; then
  plusargs="+damage=x_input"
fi

if ! iverilog -g2012 -gsupported-assertions -o "$build/reset_xcheck.vvp" -s reset_xcheck_tb \
    -DSOUNDING_TOP="$top" -DSOUNDING_ID="'h$expected_id" \
    tests/reset_xcheck/ICGx1_ASAP7_75t_L.v models/fakeram7_2048x39.v models/fakeregfile_64x64.v \
    $design_files tests/reset_xcheck/reset_xcheck_tb.sv > "$build/build.log" 2>&1; then
  grep -v "sorry" "$build/build.log" | head -n 10
  fail "build failed, see $build/build.log"
fi

vvp -n "$build/reset_xcheck.vvp" $plusargs > "$build/run.log" 2>&1
grep -v "finish called" "$build/run.log"
if [ "$(grep -v 'finish called' "$build/run.log" | tail -n 1)" != "RESET XCHECK PASS" ]; then
  exit 1
fi
