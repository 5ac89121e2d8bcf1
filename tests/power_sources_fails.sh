#!/usr/bin/env bash
# the feed point generator must refuse the slice's database in place of the
# top's, a copy of the top with u_slice1 moved 1.08 um east, whose slices
# then meet the straps at different points, and a copy whose first VDD M7
# strap stops 1 um short of the die's north edge
set -uo pipefail
cd "$(dirname "$0")/.."

top=${POWER_TOP_DB:-build/flow/eamt_top/2_floorplan.odb}
slice=${POWER_SLICE_DB:-build/flow/eamt_slice/6_final.odb}
out=build/checks/power_sources_bad
rm -rf "$out"
mkdir -p "$out"
for file in "$top" "$slice"; do
  [ -f "$file" ] || { echo "FAIL: the failing cases need $file"; exit 1; }
done

cat > "$out/move.tcl" <<'EOF'
read_db $::env(SOURCE)
set block [ord::get_db_block]
set inst [$block findInst u_slice1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round(1.08 * [$block getDbUnitsPerMicron])}] $y
write_db $::env(TARGET)
EOF
SOURCE=$top TARGET=$out/moved.odb openroad -no_init -no_splash -exit "$out/move.tcl" > "$out/moved_copy.log" 2>&1 \
  || { echo "FAIL: no scratch copy of $top"; exit 1; }

cat > "$out/short.tcl" <<'EOF'
read_db $::env(SOURCE)
set block [ord::get_db_block]
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
    set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    set layer [$wire getTechLayer]
    set shape [$wire getWireShapeType]
    odb::dbSBox_destroy $wire
    lassign $box x1 y1 x2 y2
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - [$block getDbUnitsPerMicron]}] $shape
    write_db $::env(TARGET)
    exit
  }
}
EOF
SOURCE=$top TARGET=$out/short.odb openroad -no_init -no_splash -exit "$out/short.tcl" > "$out/short_copy.log" 2>&1 \
  || { echo "FAIL: no shortened copy of $top"; exit 1; }

failures=0
expect() {
  local name=$1 pattern=$2
  shift 2
  env "$@" POWER_SOURCES="$out/$name.toml" POWER_TOP_SOURCES="$out/${name}_top.toml" openroad -no_init -no_splash -exit scripts/power_sources.tcl > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$pattern" "$out/$name.log" && [ ! -e "$out/$name.toml" ] && [ ! -e "$out/${name}_top.toml" ]; then
    echo "PASS: $name is refused: $(grep -m1 "$pattern" "$out/$name.log")"
  else
    echo "FAIL: $name gave status $status without '$pattern', see $out/$name.log"
    failures=$((failures + 1))
  fi
}

expect swapped "holds eamt_slice, not eamt_top" POWER_TOP_DB="$slice" POWER_SLICE_DB="$slice"
expect moved "are fed at different points" POWER_TOP_DB="$out/moved.odb" POWER_SLICE_DB="$slice"
expect short "does not span the die" POWER_TOP_DB="$out/short.odb" POWER_SLICE_DB="$slice"
[ $failures -eq 0 ]
