#!/usr/bin/env bash
# both revisions of every level from their sources to GDS, the sign-off
# command on each, and the project's own checks on the results, with a line
# for each step
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW_BUILD:-build/flow}
eco=${ECO_BUILD:-build/eco}
results=build/signoff
log=$results/steps
# `make signoff` runs every step (part "all"); `make signoff-eco` (part
# "eco") runs the ECO revision's steps again on the base revision's results
# of the last `make signoff`, whose step verdicts it reads.
part=${1:-all}
eco_steps="eco_slice eco_slice_signoff eco_top eco_top_signoff eco_count flat_timing_eco handoff pictures"
# the own checks read what the sign-off runs leave, so nothing of an earlier run may stay
if [ "$part" = all ]; then
  rm -rf "$log" $results/eamt_slice $results/eamt_top $results/eamt_top-parasitics $results/eamt_slice-eco $results/eamt_top-eco $results/summary.txt
  summary=$results/summary.txt
elif [ "$part" = eco ]; then
  for name in $eco_steps; do
    rm -f "$log/$name".*
  done
  rm -rf $results/eamt_slice-eco $results/eamt_top-eco $results/summary_eco.txt
  summary=$results/summary_eco.txt
else
  echo "usage: signoff_all.sh [all|eco]"
  exit 2
fi
mkdir -p "$log"
order=()
if [ "$part" = eco ]; then
  for name in slice_signoff top_signoff; do
    if [ ! -f "$log/$name.verdict" ]; then
      echo "make signoff-eco: no verdict of $name from a make signoff in $log"
      exit 1
    fi
  done
fi

# A step runs only when the steps it needs have passed, and waits for them
# first: some steps run side by side (`later`). OPEN is a pass of the
# sign-off command whose misses all stand in signoff/pending.
step() {
  local name=$1 needs=$2
  shift 2
  local started=$SECONDS missing="" verdict
  # a need written ~NAME waits for NAME to end, whatever its verdict: the
  # own checks and the hand-off read a sign-off run's results even when the
  # run fails
  for need in $needs; do
    local wait_only=0
    if [[ $need == "~"* ]]; then
      wait_only=1
      need=${need#\~}
    fi
    while [ ! -f "$log/$need.verdict" ]; do
      sleep 10
    done
    if [ $wait_only = 0 ] && [[ $(cat "$log/$need.verdict") != PASS* ]]; then
      missing+=" $need"
    fi
  done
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
  {
    echo "== $name"
    echo "   $verdict, $((SECONDS - started)) s"
    if [[ $verdict == FAIL* ]] && [ -f "$log/$name.log" ]; then
      tail -n 20 "$log/$name.log" | sed 's/^/   | /'
    fi
  } > "$log/$name.lines"
  cat "$log/$name.lines"
  echo "$verdict" > "$log/$name.verdict"
}

now() {
  order+=("$1")
  step "$@"
}

later() {
  order+=("$1")
  step "$@" &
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
    POWER_TOP_SOURCES=${POWER_TOP_SOURCES:-signoff/eamt_top.sources.toml} \
    openroad -no_init -no_splash -exit scripts/power_sources.tcl
}

eco_vars=(-D base=$flow -D eco=$eco -D signoff=$results)

# the SRAMs' Liberty that every sign-off run reads
now sram_libs "" make sram-libs

# base revision
# Each sign-off run writes its figures to runs/signoff.csv (--record), which
# its record check compares with the level's last row; the rows are then
# committed from this checkout. The top's run reads the slice's (its levels
# check), so it waits for it: run side by side, the top's found no judged
# slice and failed.
# The supply sources need the top's floorplan only, so the slice's sign-off
# runs beside the top's route. Behind the whole top route, it and the
# slice's ECO held the top's ECO back by 35 minutes after the top's
# parasitics run had ended, and the top's sign-off by 14 (make signoff at
# 73e2689, runs/top_backend.rst).
if [ "$part" = all ]; then
  now slice_route "" make slice-route
  now top_floorplan "slice_route" make top-floorplan
  now power_sources "slice_route top_floorplan" sources
  later slice_signoff "sram_libs slice_route power_sources" signoff run signoff/eamt_slice.toml --record --out $results/eamt_slice
  now top_route "top_floorplan" make top-route
  later top_signoff "sram_libs top_route slice_signoff" signoff run signoff/eamt_top.toml --record --out $results/eamt_top
  # The sign-off command's parasitics check alone writes the same SPEF files
  # as the whole run (compared at a84e695, each file the same but for its
  # date line) in under two minutes, so the top's ECO, which reads them,
  # starts beside the base's sign-off run instead of an hour after it.
  later top_parasitics "sram_libs top_route" signoff run signoff/eamt_top.toml --only parasitics --out $results/eamt_top-parasitics
fi

# ECO revision: each level's script on a copy of its routed database, with
# the base's extracted parasitics, so it waits for the run that wrote them:
# the slice's sign-off run, and the top's parasitics run (in `make
# signoff-eco`, the top's sign-off run of the last `make signoff`)
later eco_slice "slice_signoff" make eco-slice
later eco_slice_signoff "sram_libs eco_slice" signoff run signoff/eamt_slice_eco.toml "${eco_vars[@]}" --record --out $results/eamt_slice-eco
if [ "$part" = all ]; then
  later eco_top "top_parasitics eco_slice" make eco-top ECO_TOP_PARASITICS=$results/eamt_top-parasitics/parasitics
else
  later eco_top "top_signoff eco_slice" make eco-top
fi
later eco_top_signoff "sram_libs eco_top eco_slice_signoff" signoff run signoff/eamt_top_eco.toml "${eco_vars[@]}" --record --out $results/eamt_top-eco

# the own checks of the base revision
if [ "$part" = all ]; then
  now flat_timing "slice_route top_route ~slice_signoff ~top_signoff" bash scripts/flat_timing.sh
  now slvt_slice "slice_signoff" bash scripts/vt_share.sh $results/eamt_slice/layout/final.odb
  now slvt_top "top_signoff" bash scripts/vt_share.sh $results/eamt_top/layout/final.odb
  now outline_slice "slice_signoff" outline $results/eamt_slice/layout/final.odb
  now outline_top "top_signoff" outline $results/eamt_top/layout/final.odb
  now reset_xcheck "" make reset-xcheck
  now scan_flush_slice "slice_route" make scan-flush-slice
  now scan_flush_top "top_route" make scan-flush-top
fi

# and of the ECO revision
now eco_count "eco_slice eco_top" make eco-count
now flat_timing_eco "eco_slice eco_top ~eco_slice_signoff ~eco_top_signoff" make flat-timing-eco

# hand-off views of both revisions, as their sign-off runs judged them
now handoff "slice_route top_route eco_slice eco_top ~slice_signoff ~top_signoff ~eco_slice_signoff ~eco_top_signoff" make handoff

# layout pictures of both revisions into build/pictures
now pictures "slice_route top_route eco_slice eco_top" make pictures
wait

# hashes of every stage's results, to compare two builds
now stage_hashes "~handoff" bash scripts/stage_hashes.sh "$(dirname "$flow")" $results/stage_hashes.txt

echo
failed=()
for name in "${order[@]}"; do
  verdict=$(cat "$log/$name.verdict" 2>/dev/null || echo "FAIL (no verdict)")
  printf '%-18s %s\n' "$name" "$verdict" | tee -a $summary
  if [[ $verdict == FAIL* ]]; then
    failed+=("$name")
  fi
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff ($part): ${#failed[@]} of ${#order[@]} steps failed: ${failed[*]}" | tee -a $summary
  exit 1
fi
echo "make signoff ($part): all ${#order[@]} steps passed" | tee -a $summary
