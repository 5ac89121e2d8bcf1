#!/usr/bin/env bash
# the ECO count must fail on a database that breaks both of its rules: one
# flop moved by a site, and 3% of the standard cells resized to their twin of
# another threshold, against an allowance of 2%
set -uo pipefail
cd "$(dirname "$0")/.."

start=${1:-build/flow/eamt_slice/6_final.odb}
work=build/checks/eco_count_bad
rm -rf "$work"
mkdir -p "$work"
test -f "$start" || { echo "FAIL: no database $start"; exit 1; }

cat > "$work/damage.tcl" <<'TCL'
read_db $::env(ECO_START)
set block [ord::get_db_block]
set cells {}
set flop ""
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr standard
  }
  if {$flop eq "" && [$master isSequential]} {
    set flop $inst
  } elseif {[regexp {^(BUF|INV)\S*_ASAP7_75t_R$} [$master getName]]} {
    lappend cells $inst
  }
}
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + 54}] $y
set target [expr {int(0.03 * $standard)}]
set resized 0
foreach inst $cells {
  if {$resized >= $target} break
  set twin [[ord::get_db] findMaster [string map {_75t_R _75t_L} [[$inst getMaster] getName]]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr resized
  }
}
puts "damaged: [$flop getName] moved, $resized cells resized"
write_db $::env(ECO_BAD)
TCL
ECO_START=$start ECO_BAD=$work/eco_bad.odb openroad -no_init -no_splash -exit "$work/damage.tcl" > "$work/damage.log" 2>&1
grep "^damaged" "$work/damage.log" || { echo "FAIL: the bad database was not written, see $work/damage.log"; exit 1; }

if output=$(bash scripts/eco_count.sh "$start" "$work/eco_bad.odb" 2); then
  echo "$output"
  echo "FAIL: the ECO count passed a database over its allowance with a flop moved"
  exit 1
fi
echo "$output"
if [[ $output != *"over the allowance"* || $output != *"flops or macros changed"* ]]; then
  echo "FAIL: the ECO count failed without naming both faults"
  exit 1
fi
echo "PASS: the ECO count fails over its allowance and on a moved flop"
