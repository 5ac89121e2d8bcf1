#!/usr/bin/env bash
# every level from its sources to GDS, the sign-off command on each, and the
# project's own checks on the results, with a line for each step
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW_BUILD:-build/flow}
results=build/signoff
log=$results/steps
# the own checks read what the sign-off runs leave, so nothing of an earlier run may stay
rm -rf "$log" $results/eamt_slice $results/eamt_top $results/summary.txt
mkdir -p "$log"
summary=()
failed=()

# a step runs only when the steps it needs have passed; OPEN is a pass of the
# sign-off command whose misses all stand in signoff/pending
step() {
  local name=$1 needs=$2
  shift 2
  local started=$SECONDS missing="" verdict
  for need in $needs; do
    if [[ " ${failed[*]} " == *" $need "* ]]; then
      missing+=" $need"
    fi
  done
  echo "== $name"
  if [ -n "$missing" ]; then
    verdict="FAIL (not run, it needs$missing)"
  elif "$@" > "$log/$name.log" 2>&1; then
    verdict="PASS"
    if grep -q "^SIGNOFF OPEN" "$log/$name.log"; then
      verdict="PASS (SIGNOFF OPEN, its misses are on the pending list)"
    fi
  else
    verdict="FAIL (see $log/$name.log)"
  fi
  echo "   $verdict, $((SECONDS - started)) s"
  summary+=("$(printf '%-18s %s' "$name" "$verdict")")
  if [[ $verdict == FAIL* ]]; then
    failed+=("$name")
    if [ -f "$log/$name.log" ]; then
      tail -n 20 "$log/$name.log" | sed 's/^/   | /'
    fi
  fi
}

outline() {
  local database=$1
  [ -f "$database" ] || { echo "OUTLINE FAIL no database $database"; return 1; }
  OUTLINE_DB=$database OUTLINE_START=$flow/eamt_slice/2_floorplan.odb \
    openroad -no_init -no_splash -exit scripts/outline_check.tcl || return 1
}

sources() {
  POWER_TOP_DB=$flow/eamt_top/2_floorplan.odb POWER_SLICE_DB=$flow/eamt_slice/6_final.odb \
    POWER_SOURCES=${POWER_SOURCES:-signoff/eamt_slice.sources.toml} \
    openroad -no_init -no_splash -exit scripts/power_sources.tcl
}

step slice_route "" make slice-route
step top_route "slice_route" make top-route
step power_sources "slice_route top_route" sources
# each sign-off run writes its figures to runs/signoff.csv (--record), which
# its record check compares with the level's last row; the rows are then
# committed from this checkout
step slice_signoff "slice_route power_sources" signoff run signoff/eamt_slice.toml --record --out $results/eamt_slice
step top_signoff "top_route" signoff run signoff/eamt_top.toml --record --out $results/eamt_top
step flat_timing "" bash scripts/flat_timing.sh
step slvt_slice "" bash scripts/vt_share.sh $results/eamt_slice/layout/final.odb
step slvt_top "" bash scripts/vt_share.sh $results/eamt_top/layout/final.odb
step outline_slice "" outline $results/eamt_slice/layout/final.odb
step outline_top "" outline $results/eamt_top/layout/final.odb
step reset_xcheck "" make reset-xcheck
step scan_flush_slice "" make scan-flush-slice
step scan_flush_top "" make scan-flush-top

echo
printf '%s\n' "${summary[@]}" | tee $results/summary.txt
if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: ${#failed[@]} of ${#summary[@]} steps failed: ${failed[*]}" | tee -a $results/summary.txt
  exit 1
fi
echo "make signoff: all ${#summary[@]} steps passed" | tee -a $results/summary.txt
