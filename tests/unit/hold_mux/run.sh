#!/usr/bin/env bash
# ===========================================================================
# run.sh : hold multiplexer count on a hand-written netlist
# ===========================================================================
# usage: run.sh [--expect N] [--netlist FILE]

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# mux2, a22oi with inverter, o21ai with nand2, or2 and mux2 through Q_N
expect=5
netlist=$here/holds.v

while [ $# -gt 0 ]; do
  case $1 in
    --expect)  expect=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

python3 "$root/scripts/hold_mux_count.py" "$netlist" --expect "$expect"
