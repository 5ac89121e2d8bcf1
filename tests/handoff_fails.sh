#!/usr/bin/env bash
# the hand-off must fail when a revision's results are missing: with the ECO
# revision's flow results taken from an empty folder, its views are misses
set -uo pipefail
cd "$(dirname "$0")/.."

empty=$(mktemp -d)
out=$(mktemp -d)
trap 'rm -rf "$empty" "$out"' EXIT
if ECO_BUILD=$empty HANDOFF_OUT=$out/handoff HANDOFF_WORK=$out/work bash scripts/handoff.sh > $out/handoff.log 2>&1; then
  echo "FAIL: the hand-off passed without the ECO revision's results"
  exit 1
fi
if ! grep -q "^HANDOFF FAIL" $out/handoff.log; then
  echo "FAIL: the hand-off stopped without its verdict"
  tail -5 $out/handoff.log
  exit 1
fi
grep "^HANDOFF FAIL" $out/handoff.log
echo "PASS: the hand-off fails on a revision without results"
