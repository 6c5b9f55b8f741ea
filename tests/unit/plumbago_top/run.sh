#!/bin/sh
# ===========================================================================
# run.sh : build and run the plumbago top-level unit testbench
# ===========================================================================

set -eu

cd "$(dirname "$0")/../../.."

out=build/unit/plumbago_top
mkdir -p "$out"

# One C++ function per process: with the default split, Verilator 5.046 lost
# the join variable of a fork in this testbench and the build failed.
verilator --binary --timing -j 4 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$out/obj" -o tb -f tests/unit/plumbago_top/files.f \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/tb" | tee "$out/run.log"
grep -q '^plumbago_top: [0-9]* passed, 0 failed$' "$out/run.log"
