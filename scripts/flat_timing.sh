#!/usr/bin/env bash
# usage: [FLAT_TOP=DIR FLAT_SLICE=DIR FLAT_OUT=DIR] scripts/flat_timing.sh [INSERTION_PS [SKEW_PS]]
# limits below the specification's serve the failing case; higher ones are refused
set -uo pipefail
cd "$(dirname "$0")/.."

top=${FLAT_TOP:-build/signoff/eamt_top}
slice=${FLAT_SLICE:-build/signoff/eamt_slice}
sdc=${FLAT_SDC:-constraints/eamt_top.sdc}
out=${FLAT_OUT:-build/checks/flat_timing}
insertion=${1:-595}
skew=${2:-100}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "FLAT FAIL $*"
  exit 1
}

awk -v a="$insertion" -v b="$skew" 'BEGIN { exit !(a + 0 == a && b + 0 == b && a <= 595 && b <= 100) }' \
  || fail "limits of $insertion ps insertion and $skew ps skew; at most 595 and 100 are allowed"
rm -rf "$out"
mkdir -p "$out"
for file in "$top/layout/final.v" "$slice/layout/final.v" "$sdc"; do
  [ -s "$file" ] || fail "no $file"
done

# both layouts are flat, so a slash in their parasitics is part of a name,
# whichever divider the file declares (sign-off declares | once a name holds
# one). The Verilog reader escapes those slashes, so the copies read here
# escape every slash too and declare the slash as the divider.
convert() {
  local spef=$1 design=$2 copy=$3
  [ -s "$spef" ] || fail "no $spef"
  grep -Eq "^\*DESIGN \"?$design\"? *\$" "$spef" || fail "$spef is not the parasitics of $design"
  awk '
    body && !/^\/\// { gsub(/\\\//, "/"); gsub(/\//, "\\/"); print; next }
    /^\*DIVIDER [|\/] *$/ { print "*DIVIDER /"; body = 1; next }
    /^\*D_NET/ { exit 1 }
    { print }
  ' "$spef" > "$copy" || fail "$spef has no divider | or / ahead of its nets"
}

status=0
for corner in SS FF; do
  work=$out/$corner
  mkdir -p "$work"
  convert "$top/parasitics/$corner.spef" eamt_top "$work/eamt_top.spef"
  convert "$slice/parasitics/$corner.spef" eamt_slice "$work/eamt_slice.spef"
  FLAT_CORNER=$corner FLAT_WORK=$work FLAT_INSERTION_PS=$insertion FLAT_SKEW_PS=$skew \
    FLAT_TOP_NETLIST=$top/layout/final.v FLAT_SLICE_NETLIST=$slice/layout/final.v \
    FLAT_TOP_SPEF=$work/eamt_top.spef FLAT_SLICE_SPEF=$work/eamt_slice.spef FLAT_SDC=$sdc \
    FLAT_TOP_DEF=$top/layout/final.def FLAT_SLICE_DEF=$slice/layout/final.def \
    timeout 3h sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$work/sta.log" 2>&1
  code=$?
  rm -f "$work/eamt_top.spef" "$work/eamt_slice.spef"

  # a name in the parasitics that the netlist lacks leaves a net partly annotated
  unmatched=$(grep -c "^Warning 16[4-5][0-9]: " "$work/sta.log")
  if [ "$unmatched" -gt 0 ]; then
    first=$(grep -m1 "^Warning 16[4-5][0-9]: " "$work/sta.log" | sed 's/^Warning [0-9]*: //')
    echo "FLAT miss $unmatched parasitics entries match nothing in the netlist, first: $first" >> "$work/sta.log"
  fi
  verdict=$(grep "^FLAT \(PASS\|FAIL\) $corner" "$work/sta.log")
  if [ $code -eq 124 ]; then
    verdict="FLAT FAIL $corner: sta timed out"
  elif [ -z "$verdict" ]; then
    verdict="FLAT FAIL $corner: sta stopped without a verdict (exit $code), see $work/sta.log"
  elif [ "$unmatched" -gt 0 ]; then
    verdict="FLAT FAIL $corner: $unmatched unmatched parasitics entries"
  elif [ ! -s "$work/clock_paths.txt" ]; then
    verdict="FLAT FAIL $corner: no clock path report in $work"
  fi
  [ -s "$work/clock_paths.txt" ] && cat "$work/clock_paths.txt" >> "$out/clock_paths.txt"
  [[ $verdict == "FLAT PASS"* ]] || status=1

  {
    echo "$corner"
    sed -n 's/^FLAT figure \(.*\) \(.*\)$/  \1 = \2/p; s/^FLAT group \(.*\)$/  \1/p; s/^FLAT latest/  latest/p; s/^FLAT miss \(.*\)$/  miss: \1/p' "$work/sta.log"
    echo "  $verdict"
  } >> "$out/report.txt"
done

cat "$out/report.txt"
echo "clock paths stage by stage: $out/clock_paths.txt"
if [ $status -ne 0 ]; then
  echo "FLAT FAIL flat timing of $top and $slice, see $out/report.txt"
  exit 1
fi
echo "FLAT PASS flat timing of $top and $slice: insertion at most $insertion ps, skew at most $skew ps, no negative slack"
