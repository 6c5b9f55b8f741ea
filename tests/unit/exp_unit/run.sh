#!/usr/bin/env bash
# ===========================================================================
# run.sh : exponential unit testbench against the solver model
# ===========================================================================
# usage: run.sh [--seed N] [--count N] [--exp-table spec|random|edges] [--four-state]

set -euo pipefail

seed=1
count=2000
table=spec
four_state=

while [ $# -gt 0 ]; do
  case $1 in
    --seed)      seed=$2; shift 2 ;;
    --count)     count=$2; shift 2 ;;
    --exp-table) table=$2; shift 2 ;;
    --four-state) four_state=1; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/exp_unit
vectors=$build/vectors_${table}_$seed

mkdir -p "$build"
python3 "$here/gen_vectors.py" "$vectors" --seed "$seed" --count "$count" --exp-table "$table"

if [ -n "$four_state" ]; then
  printf '%s\n' "$root/rtl/plumbago_pkg.sv" "$root/rtl/clock_gate.sv" "$root/tests/models/sg13g2_slgcp_1.sv" \
    "$root/rtl/exp_multiplier.sv" "$root/rtl/exp_normalizer.sv" "$root/rtl/exp_unit.sv" "$here/tb.sv" \
    > "$build/files.f"
  status=0
  "$root/tools/sim.sh" --files "$build/files.f" --top tb --log "$build/four_state_$seed.log" \
    --seed "$seed" +vectors="$vectors" +count="$count" || status=$?
  grep -E "^exp_unit:|passed|FAIL" "$build/four_state_$seed.log" || true
  exit $status
fi

if [ ! -x "$build/obj/tb" ] || [ -n "$(find "$root/rtl" "$root/tests/models" "$here" -newer "$build/obj/tb" -name '*.sv')" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDSIGNAL \
    --top-module tb -Mdir "$build/obj" -o tb \
    "$root/rtl/plumbago_pkg.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/tests/models/sg13g2_slgcp_1.sv" \
    "$root/rtl/exp_multiplier.sv" \
    "$root/rtl/exp_normalizer.sv" \
    "$root/rtl/exp_unit.sv" \
    "$here/tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
fi

"$build/obj/tb" +vectors="$vectors" +count="$count" +verilator+seed+"$seed"
