#!/bin/sh
# ===========================================================================
# run.sh : build and run the bank and BIST unit testbench
# ===========================================================================

set -eu

cd "$(dirname "$0")/../../.."

out=build/unit/bank_bist
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$out/obj" -o tb -f tests/unit/bank_bist/files.f \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/tb" | tee "$out/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/run.log"
