#!/usr/bin/env bash
# Hand-off views of both levels of both revisions, as their sign-off runs
# judged them: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF per corner
# and SDC by mode, with a manifest of checksums. Run after `make signoff` and
# the ECO revision's targets (`make eco eco-signoff`).
set -uo pipefail
cd "$(dirname "$0")/.."

out=${HANDOFF_OUT:-build/handoff}
results=${SIGNOFF_RESULTS:-build/signoff}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
srams="$kit/fakeram_256x64.lib $kit/fakeram7_256x32.lib $kit/fakeram_256x128.lib"
rm -rf "$out"
missing=0

take() {
  local source=$1 target=$2
  if [ -s "$source" ]; then
    mkdir -p "$(dirname "$out/$target")"
    cp "$source" "$out/$target"
  else
    echo "HANDOFF miss: no $source for $target"
    missing=$((missing + 1))
  fi
}

# sign-off's SPEF without its date, so that a rebuild gives the same sums
take_spef() {
  take "$1" "$2"
  if [ -s "$out/$2" ]; then
    sed -i '1,20s/^\*DATE .*/*DATE ""/' "$out/$2"
  fi
}

# handoff_views.tcl in a session of its own; a failed session is a miss
views() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  if ! env "$@" NUM_CORES=${NUM_CORES:-8} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
      openroad -no_init -no_splash -exit scripts/handoff_views.tcl > "$log" 2>&1; then
    echo "HANDOFF miss: $log"
    tail -5 "$log"
    missing=$((missing + 1))
  fi
}

# revision folder, flow results, sign-off suffix, top SDC
for revision in "base ${FLOW_BUILD:-build/flow} '' constraints/eamt_top.sdc" "eco ${ECO_BUILD:-build/eco} -eco constraints/eamt_top_eco.sdc"; do
  eval set -- $revision
  name=$1 flow=$2 suffix=$3 top_sdc=$4
  work=${HANDOFF_WORK:-build/handoff_work}/$name

  # slice: its own views, written from its routed database one corner a session
  slice=$flow/eamt_slice
  signed=$results/eamt_slice$suffix
  take "$slice/6_final.gds" "$name/eamt_slice/eamt_slice.gds"
  take "$signed/layout/final.v" "$name/eamt_slice/eamt_slice.v"
  take "$slice/final_views/eamt_slice.lef" "$name/eamt_slice/eamt_slice.lef"
  for corner in SS FF TT; do
    take_spef "$signed/parasitics/$corner.spef" "$name/eamt_slice/eamt_slice_$corner.spef"
    take "$slice/final_views/eamt_slice_$corner.lib" "$name/eamt_slice/eamt_slice_$corner.lib"
  done
  for mode in func shift; do
    views "$work/eamt_slice/sdc_$mode.log" HANDOFF_LEVEL=eamt_slice HANDOFF_DB="$slice/6_final.odb" \
      HANDOFF_SPEF="$signed/parasitics/SS.spef" HANDOFF_SDC=constraints/eamt_slice.sdc HANDOFF_CORNER=SS \
      HANDOFF_OUT="$work/eamt_slice" HANDOFF_LIBS="$srams" HANDOFF_MODE=$mode
    take "$work/eamt_slice/eamt_slice_$mode.sdc" "$name/eamt_slice/eamt_slice_$mode.sdc"
  done

  # top: LEF and Liberty written here, with the slice's views of the same revision
  top=$flow/eamt_top
  signed=$results/eamt_top$suffix
  take "$top/6_final.gds" "$name/eamt_top/eamt_top.gds"
  take "$signed/layout/final.v" "$name/eamt_top/eamt_top.v"
  libs="$srams $slice/final_views/eamt_slice_%CORNER%.lib"
  for corner in SS FF TT; do
    take_spef "$signed/parasitics/$corner.spef" "$name/eamt_top/eamt_top_$corner.spef"
    views "$work/eamt_top/views_$corner.log" HANDOFF_LEVEL=eamt_top HANDOFF_DB="$top/6_final.odb" \
      HANDOFF_SPEF="$signed/parasitics/$corner.spef" HANDOFF_SDC=$top_sdc HANDOFF_CORNER=$corner \
      HANDOFF_OUT="$work/eamt_top" HANDOFF_LIBS="$libs"
    take "$work/eamt_top/eamt_top_$corner.lib" "$name/eamt_top/eamt_top_$corner.lib"
  done
  take "$work/eamt_top/eamt_top.lef" "$name/eamt_top/eamt_top.lef"
  for mode in func shift; do
    views "$work/eamt_top/sdc_$mode.log" HANDOFF_LEVEL=eamt_top HANDOFF_DB="$top/6_final.odb" \
      HANDOFF_SPEF="$signed/parasitics/SS.spef" HANDOFF_SDC=$top_sdc HANDOFF_CORNER=SS \
      HANDOFF_OUT="$work/eamt_top" HANDOFF_LIBS="$libs" HANDOFF_MODE=$mode
    take "$work/eamt_top/eamt_top_$mode.sdc" "$name/eamt_top/eamt_top_$mode.sdc"
  done
done

if [ $missing -gt 0 ]; then
  echo "HANDOFF FAIL $missing views missing"
  exit 1
fi
(cd "$out" && find base eco -type f | sort | xargs sha256sum > MANIFEST.sha256)
echo "HANDOFF PASS $(wc -l < "$out/MANIFEST.sha256") views in $out, sums in $out/MANIFEST.sha256"
