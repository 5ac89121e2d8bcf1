#!/usr/bin/env bash
# the GDS date step must clear the dates of a complete stream and stop on a
# truncated one, and the stage hashes must fail on a folder without results
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$work/dated.gds" <<'PYTHON'
import struct
import sys

def record(kind, data=b""):
    return struct.pack(">HH", len(data) + 4, kind) + data

date = struct.pack(">12h", 2026, 12, 24, 9, 30, 0, 2026, 12, 24, 9, 30, 0)
stream = (record(0x0002, struct.pack(">h", 600)) + record(0x0102, date) + record(0x0206, b"LIB\0")
          + record(0x0305, bytes(16)) + record(0x0502, date) + record(0x0606, b"TOP\0")
          + record(0x0700) + record(0x0400))
open(sys.argv[1], "wb").write(stream)
PYTHON
cp "$work/dated.gds" "$work/cleared.gds"
if ! python3 scripts/gds_timestamps.py "$work/cleared.gds"; then
  echo "FAIL: the GDS date step stopped on a complete stream"
  exit 1
fi
if cmp -s "$work/dated.gds" "$work/cleared.gds" || [ "$(cmp -l "$work/dated.gds" "$work/cleared.gds" | wc -l)" -gt 48 ]; then
  echo "FAIL: the GDS date step changed other bytes than the dates"
  exit 1
fi
head -c 40 "$work/dated.gds" > "$work/truncated.gds"
if python3 scripts/gds_timestamps.py "$work/truncated.gds"; then
  echo "FAIL: the GDS date step passed a truncated stream"
  exit 1
fi
mkdir -p "$work/empty"
if bash scripts/stage_hashes.sh "$work/empty" "$work/hashes.txt"; then
  echo "FAIL: the stage hashes passed a folder without results"
  exit 1
fi
mkdir -p "$work/one/flow/eamt_slice"
echo "module m; endmodule" > "$work/one/flow/eamt_slice/1_synth.v"
if ! bash scripts/stage_hashes.sh "$work/one" "$work/one.txt" || ! grep -q "flow/eamt_slice/1_synth.v" "$work/one.txt"; then
  echo "FAIL: the stage hashes did not write the hash of a result"
  exit 1
fi
if bash scripts/stage_hashes.sh "$work/one" "$work/missing/hashes.txt"; then
  echo "FAIL: the stage hashes passed without writing their output"
  exit 1
fi
echo "PASS: the GDS date step and the stage hashes fail on bad inputs"
