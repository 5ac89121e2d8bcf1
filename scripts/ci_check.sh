#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log=build/ci
mkdir -p "$log"

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name"
  if "$@" >"$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - started)) s), last lines of $log/$name.log:"
    tail -n 30 "$log/$name.log" | sed 's/^/   | /'
  fi
}


step model_tests make model-test
step sram_libs make sram-libs
step sram_libs_fail_on_bad_input make sram-libs-bad
step reset_xcheck make reset-xcheck
step reset_xcheck_fails_on_bad_input make reset-xcheck-bad
step slice_function signoff run signoff/eamt_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_slice
step top_function signoff run signoff/eamt_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
step slice_place make slice-place
step floorplan_check make floorplan-check
step floorplan_check_fails_on_bad_input make floorplan-check-bad
step stage_hashes_fail_on_bad_input make stage-hashes-bad
step slice_early signoff run signoff/eamt_slice.toml --early build/flow/eamt_slice/3_place.odb --out build/ci/early_slice
step top_synth make top-synth
step top_early signoff run signoff/eamt_top.toml --early build/flow/eamt_top/1_synth.v --out build/ci/early_top

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
