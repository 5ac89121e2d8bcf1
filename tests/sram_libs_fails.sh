#!/usr/bin/env bash
# the SRAM Liberty copier must fail on a Liberty that has no internal power
# to remove, and on one whose group does not close
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
source=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
grep -v internal_power "$source" > "$work/fakeram_256x64.lib"
if python3 scripts/sram_libs.py "$work/out" "$work/fakeram_256x64.lib"; then
  echo "FAIL: a Liberty without internal power passed"
  exit 1
fi
sed -n '1,/internal_power/p' "$source" > "$work/fakeram_256x128.lib"
if python3 scripts/sram_libs.py "$work/out" "$work/fakeram_256x128.lib"; then
  echo "FAIL: a cut-off Liberty passed"
  exit 1
fi
echo "PASS: the SRAM Liberty copier fails on bad inputs"
