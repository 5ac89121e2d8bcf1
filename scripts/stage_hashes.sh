#!/usr/bin/env bash
# Hashes of every stage's result in a build folder: a database by its DEF, a
# SPEF without its date line, anything else by its bytes. The same database
# written twice can differ in its bytes while its DEF does not.
set -uo pipefail
build=${1:?usage: stage_hashes.sh BUILD_FOLDER [OUT]}
out=${2:-/dev/stdout}
# the output is named from the caller's folder, before the cd below
case $out in
  /*) ;;
  *) out=$PWD/$out ;;
esac
jobs=${JOBS:-4}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

hash_one() {
  local file=$1 work=$2 name
  name=$(echo "$file" | tr / _)
  case $file in
    *.odb)
      echo "read_db $file; write_def $work/$name.def" > "$work/$name.tcl"
      if ! openroad -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.log" 2>&1 || [ ! -s "$work/$name.def" ]; then
        echo "ERROR cannot write the DEF of $file"
        return 1
      fi
      echo "$(sha256sum < "$work/$name.def" | cut -c1-64)  $file (DEF)"
      rm -f "$work/$name.def" ;;
    *.spef)
      echo "$(grep -v '^\*DATE ' "$file" | sha256sum | cut -c1-64)  $file (no date)" ;;
    *)
      echo "$(sha256sum < "$file" | cut -c1-64)  $file" ;;
  esac
}
export -f hash_one

cd "$build"
find flow/eamt_slice flow/eamt_top eco/eamt_slice eco/eamt_top -maxdepth 2 -type f \
    \( -name '*.odb' -o -name '*.v' -o -name '*.spef' -o -name '*.gds' -o -name '*.lib' -o -name '*.lef' -o -name '*.sdc' \) \
    -not -path '*/objects/*' 2>/dev/null | sort > "$work/files"
if [ ! -s "$work/files" ]; then
  echo "no stage results under $build"
  exit 1
fi
xargs -a "$work/files" -P "$jobs" -I{} bash -c 'hash_one "$1" "$2"' _ {} "$work" | sort -k2 > "$work/hashes"
sort -k2 -o "$work/hashes" "$work/hashes"
if ! cat "$work/hashes" > "$out"; then
  echo "cannot write the hashes to $out"
  exit 1
fi
if grep -q '^ERROR' "$work/hashes"; then
  grep '^ERROR' "$work/hashes"
  exit 1
fi
if [ "$(wc -l < "$work/hashes")" -ne "$(wc -l < "$work/files")" ]; then
  echo "$(wc -l < "$work/hashes") hashes for $(wc -l < "$work/files") files"
  exit 1
fi
