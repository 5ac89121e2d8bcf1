#!/usr/bin/env bash
# the flat timing run must fail on the slice's parasitics swapped for the
# top's, on slice parasitics that lack their last nets, and on an insertion
# limit tightened to 100 ps; each case runs on the sign-off outputs
set -uo pipefail
cd "$(dirname "$0")/.."

top=${FLAT_TOP:-build/signoff/eamt_top}
slice=${FLAT_SLICE:-build/signoff/eamt_slice}
out=build/checks/flat_timing_bad
rm -rf "$out"
mkdir -p "$out"
for file in "$top/layout/final.v" "$slice/layout/final.v" "$top/parasitics/SS.spef" "$slice/parasitics/SS.spef"; do
  [ -s "$file" ] || { echo "FAIL: the failing cases need $file from a sign-off run"; exit 1; }
done

# scratch slice outputs: the netlist, and parasitics of the given kind
scratch() {
  local name=$1
  mkdir -p "$out/inputs/$name/layout" "$out/inputs/$name/parasitics"
  ln -s "$(realpath "$slice/layout/final.v")" "$out/inputs/$name/layout/final.v"
  ln -s "$(realpath "$slice/layout/final.def")" "$out/inputs/$name/layout/final.def"
}
scratch swapped
for corner in SS FF; do
  ln -s "$(realpath "$top/parasitics/$corner.spef")" "$out/inputs/swapped/parasitics/$corner.spef"
done
scratch truncated
for corner in SS FF; do
  total=$(grep -c '^\*D_NET' "$slice/parasitics/$corner.spef")
  awk -v keep=$((total - 100)) '/^\*D_NET/ { nets++ } nets <= keep { print }' "$slice/parasitics/$corner.spef" \
    > "$out/inputs/truncated/parasitics/$corner.spef"
done

failures=0
expect() {
  local name=$1 pattern=$2
  shift 2
  FLAT_OUT=$out/$name "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$pattern" "$out/$name.log" && [[ $(tail -1 "$out/$name.log") == "FLAT FAIL"* ]]; then
    echo "PASS: $name fails the flat timing: $(grep -m1 "$pattern" "$out/$name.log" | sed 's/^ *//')"
  else
    echo "FAIL: $name gave status $status without '$pattern', see $out/$name.log"
    failures=$((failures + 1))
  fi
}

expect swapped "is not the parasitics of eamt_slice" \
  env FLAT_TOP="$top" FLAT_SLICE="$out/inputs/swapped" bash scripts/flat_timing.sh
expect truncated "miss: [1-9][0-9]* loaded drivers without parasitics" \
  env FLAT_TOP="$top" FLAT_SLICE="$out/inputs/truncated" bash scripts/flat_timing.sh
expect tightened "miss: insertion [0-9.]* ps over 100 ps" \
  env FLAT_TOP="$top" FLAT_SLICE="$slice" bash scripts/flat_timing.sh 100
[ $failures -eq 0 ]
