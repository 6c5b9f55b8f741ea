#!/usr/bin/env bash
# ===========================================================================
# run.sh : testbench SRAM models against the kit's models
# ===========================================================================
# usage: run.sh [--bad] [--seed N]

set -euo pipefail

bad=
seed=1

while [ $# -gt 0 ]; do
  case $1 in
    --bad)  bad=1; shift ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/sram_model${bad:+/bad}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

# Kit models under names of their own
for size in 512x32 512x64; do
  sed "s/\bRM_IHPSG13_1P_${size}_c2_bm_bist\b/kit_${size}/" "$kit/RM_IHPSG13_1P_${size}_c2_bm_bist.v" \
    > "$build/kit_${size}.v"
done

# The spoiled copy drops write-through: a write with REN leaves A_DOUT as it was.
models=$root/tb/sram_models.sv
if [ -n "$bad" ]; then
  sed '/if (ren) dout_q <= merged;/d' "$models" > "$build/sram_models.sv"
  if cmp -s "$models" "$build/sram_models.sv"; then
    echo "sram_model: write-through not found in $models, nothing spoiled"
    exit 1
  fi
  models=$build/sram_models.sv
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb -Mdir "$build/obj" -o tb \
  "$root/tb/sram_activity.sv" "$models" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$build/kit_512x32.v" "$build/kit_512x64.v" \
  "$here/tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/tb" +verilator+seed+"$seed" | tee "$build/run.log"
grep -q '^sram_model: PASS$' "$build/run.log"
