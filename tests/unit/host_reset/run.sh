#!/bin/sh
# ===========================================================================
# run.sh : host path reset test with unequal reset tree delays
# ===========================================================================
# usage: run.sh [--before | --tree DIR]

set -eu

cd "$(dirname "$0")/../../.."
root=$(pwd)

files=tests/unit/host_reset/files.f
out=build/unit/host_reset

# A tree is a copy holding rtl/ and tests/unit/host_reset/, as a mutant's
# patch leaves it. The test reads its files there and writes its log there.
case ${1:-} in
  "") ;;
  --before)
    files=tests/unit/host_reset/before/files.f
    out=$out/before
    ;;
  --tree)
    [ -n "${2:-}" ] || { echo "usage: tests/unit/host_reset/run.sh [--before | --tree DIR]" >&2; exit 2; }
    cd "$2"
    ;;
  *) echo "usage: tests/unit/host_reset/run.sh [--before | --tree DIR]" >&2; exit 2 ;;
esac

mkdir -p "$out"

status=0
"$root/tools/sim.sh" --files "$files" --top tb --log "$out/sim.log" || status=$?

grep '^host_reset: FAIL' "$out/sim.log" || true
summary=$(grep -E '^host_reset: [0-9]+ passed, [0-9]+ failed$' "$out/sim.log" || true)
if [ -z "$summary" ]; then
  tail -20 "$out/sim.log"
  echo "host_reset: no result, see $out/sim.log"
  exit 1
fi

echo "$summary"
[ "$status" -eq 0 ]
case $summary in
  *", 0 failed") ;;
  *) exit 1 ;;
esac
