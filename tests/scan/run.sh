#!/bin/bash
# Scan shift simulation of the stitched netlist of one flow stage; exits non-zero unless the run
# ends with SCAN SHIFT PASS.
# Usage: tests/scan/run.sh STAGE [--build FOLDER] [--rtl FOLDER] [--damage skip|enable]
#   reads FOLDER/STAGE.odb (FOLDER defaults to build/flow); the top comes from design.json, or from
#   the design.json beside another RTL folder
set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/run.sh STAGE [--build FOLDER] [--rtl FOLDER] [--damage skip|enable]"

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

stage=${1:-}
[ -n "$stage" ] || fail "$usage"
shift
folder=build/flow
rtl=""
damage=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$usage"
  case "$1" in
    --build) folder=${2%/} ;;
    --rtl) rtl=${2%/} ;;
    --damage) damage=$2 ;;
    *) fail "$usage" ;;
  esac
  shift 2
done
case "$damage" in
  ""|skip|enable) ;;
  *) fail "unknown damage '$damage'" ;;
esac

# Scratch files of another build folder stay inside it.
database=$folder/$stage.odb
scratch=build/checks
[ "$folder" = build/flow ] || scratch=$folder/checks
build=$scratch/scan/$stage${damage:+_$damage}
rm -rf "$build"
mkdir -p "$build"

[ -f "$database" ] || fail "no database $database"

# The database's block must be the top that design.json names.
list=design.json
[ -n "$rtl" ] && [ -f "$(dirname "$rtl")/design.json" ] && list=$(dirname "$rtl")/design.json
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$list") ||
  fail "no top in $list"
[ -z "$rtl" ] || echo "top $top from $list"

for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# chains and netlist
if ! openroad -exit -no_init -threads 2 -python tests/scan/scan_chains.py "$database" "$build/netlist.v" \
    "$build/chains.svh" --top "$top" ${damage:+--damage $damage} > "$build/chains.log" 2>&1; then
  grep "^chain\|^FAIL\|Error" "$build/chains.log"
  fail "chain trace failed, see $build/chains.log"
fi
grep "^chain\|scan flops\|off the chains\|^damage" "$build/chains.log"
[ -s "$build/netlist.v" ] || fail "no netlist written"

# Cell models: the platform's RVT models renamed to the LVT and SLVT cells. Every flop output gets
# 20 ps, because the zero-delay models race where a gated clock edge arrives a delta late.
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cells="$build/cells.v"
: > "$cells"
for flavour in L SL; do
  for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
      asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v; do
    [ -f "$models/$file" ] || fail "no cell model $models/$file"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.02) (\2, \3);/' \
        "$models/$file" >> "$cells"
  done
done
[ "$(grep -c 'buf #(0.02) (QN, int_fwire_IQN)' "$cells")" -ge 2 ] || fail "flop output delay not applied"

(echo '`timescale 1ns/1ps'; cat "$build/netlist.v") > "$build/netlist_timed.v"

if ! iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb -I "$build" -DSOUNDING_TOP="$top" \
    tests/scan/scan_shift_tb.sv "$build/netlist_timed.v" "$cells" \
    models/fakeram7_2048x39.v models/fakeregfile_64x64.v > "$build/build.log" 2>&1; then
  grep -v "sorry" "$build/build.log" | head -n 10
  fail "build failed, see $build/build.log"
fi

vvp -n "$build/scan_shift.vvp" > "$build/run.log" 2>&1
grep -v "finish called" "$build/run.log"
if [ "$(grep -v 'finish called' "$build/run.log" | tail -n 1)" != "SCAN SHIFT PASS" ]; then
  exit 1
fi
