#!/usr/bin/env bash
# ===========================================================================
# run.sh : memory BIST of all sixteen macros in simulation
# ===========================================================================

set -uo pipefail

check=bist_netlist
source "$(dirname "$0")/../xprop/harness.sh"
parse_options "$@"

design_files || verdict FAIL

# Fault: bit 5 of every 64-bit macro is stuck at 0. The kit model is
# edited in a copy outside the repository, and the run must name macros
# 12, 13 and 15.
if [ $bad -eq 1 ]; then
  faulty=$(mktemp -d "${TMPDIR:-/tmp}/bist_bad.XXXXXX")
  trap 'rm -rf "$faulty"' EXIT
  perl -pe 's/^(\s*memory\[ADDR_MUX\] <= .*;)\s*$/$1 if (P_DATA_WIDTH == 64) memory[ADDR_MUX][5] <= 1\x27b0;\n/' \
    "$sram_core" > "$faulty/$(basename "$sram_core")"
  if cmp -s "$sram_core" "$faulty/$(basename "$sram_core")"; then
    echo "$check: the fault could not be planted in the macro model"
    verdict FAIL
  fi
  sram_core=$faulty/$(basename "$sram_core")
  echo "$check: stuck bit planted in a copy of the macro model"
fi

write_file_list tb.sv
run_bench bist_tb
