#!/bin/sh
# ===========================================================================
# sim.sh : four-state simulation of a bench from a file list
# ===========================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=${SIMULATOR_TOOL:-$(sed -n 's/^SIMULATOR_TOOL *?*= *//p' "$root/tools/tools.mk")}

files=
top=
log=
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --files) files=$2; shift 2 ;;
    --top)   top=$2; shift 2 ;;
    --log)   log=$2; shift 2 ;;
    --seed)  seed=$2; shift 2 ;;
    --)      shift; break ;;
    *)       break ;;
  esac
done

if [ -z "$files" ] || [ -z "$top" ] || [ -z "$log" ]; then
  echo "usage: tools/sim.sh --files LIST --top TOP --log LOG [--seed N] [+ARG ...]" >&2
  exit 2
fi

# Zero-delay runs: the specify blocks of the kit's cell models are left out.
# Registers start unknown, and the exit status is 1 after any error.
status=0
$simulator sim -f "$files" --top "$top" --seed "$seed" -nospecify \
  --timescale 1ns/1ps --threads 2 --build-threads 4 "$@" > "$log" 2>&1 || status=$?
exit $status
