#!/usr/bin/env bash
# ===========================================================================
# run.sh : sequencer testbench against the solver model
# ===========================================================================
# usage: run.sh [--seed N] [--steps N] [--four-state]

set -euo pipefail

seed=1
steps=400
four_state=

while [ $# -gt 0 ]; do
  case $1 in
    --seed)       seed=$2; shift 2 ;;
    --steps)      steps=$2; shift 2 ;;
    --four-state) four_state=1; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/sequencer
vectors=$build/vectors_$seed

mkdir -p "$build"
python3 "$here/gen_events.py" "$vectors" --seed "$seed" --steps "$steps"

if [ -n "$four_state" ]; then
  printf '%s\n' "$root/tests/models/sg13g2_slgcp_1.sv" "$root/rtl/clock_gate.sv" \
    "$root/rtl/edge_fifo.sv" "$root/rtl/sequencer.sv" "$here/tb.sv" > "$build/files.f"
  status=0
  "$root/tools/sim.sh" --files "$build/files.f" --top tb --log "$build/four_state_$seed.log" \
    --seed "$seed" +vectors="$vectors" || status=$?
  grep -E "^sequencer:|passed|FAIL" "$build/four_state_$seed.log" || true
  exit $status
fi

if [ ! -x "$build/obj/tb" ] || [ -n "$(find "$root/rtl" "$here" -newer "$build/obj/tb" -name '*.sv')" ]; then
  verilator --binary --timing -j 4 -Wno-fatal \
    --top-module tb -Mdir "$build/obj" -o tb \
    "$root/tests/models/sg13g2_slgcp_1.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/edge_fifo.sv" \
    "$root/rtl/sequencer.sv" \
    "$here/tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
fi

"$build/obj/tb" +vectors="$vectors" +verilator+seed+"$seed"
