#!/usr/bin/env bash
# ===========================================================================
# run.sh : build and run the lane array unit testbench
# ===========================================================================
# usage: run.sh [--lanes 3|6] [--seed N] [--count N] [--case CASE_DIR]
# Without --case the vectors come from lane_reference.py, with it from the
# solver model run on that case.

set -euo pipefail

lanes=3
seed=1
count=400
case_dir=

while [ $# -gt 0 ]; do
  case $1 in
    --lanes) lanes=$2; shift 2 ;;
    --seed)  seed=$2; shift 2 ;;
    --count) count=$2; shift 2 ;;
    --case)  case_dir=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/lane_array/lanes$lanes

mkdir -p "$build"

if [ -n "$case_dir" ]; then
  vectors=$build/$(basename "$case_dir").txt
  python3 "$here/model_vectors.py" "$case_dir" "$vectors"
else
  vectors=$build/random_$seed.txt
  check=
  if [ -f "$root/model/solver_model.py" ]; then
    check=--model
  fi
  python3 "$here/lane_reference.py" "$vectors" --seed "$seed" --count "$count" $check
fi

if [ ! -x "$build/obj/tb" ] || [ -n "$(find "$root/rtl" "$here" -newer "$build/obj/tb" -name '*.sv')" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
    --top-module tb -GLANES="$lanes" -Mdir "$build/obj" -o tb \
    "$root/rtl/plumbago_pkg.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/tests/models/sg13g2_slgcp_1.sv" \
    "$root/rtl/lane.sv" \
    "$root/rtl/lane_ctrl.sv" \
    "$root/rtl/state_hub.sv" \
    "$root/rtl/lane_array.sv" \
    "$here/tb_lane_array.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
fi

"$build/obj/tb" +vectors="$vectors" +verilator+seed+"$seed"
