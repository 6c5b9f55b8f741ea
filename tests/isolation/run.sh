#!/usr/bin/env bash
# ===========================================================================
# run.sh : isolation check with the solver domain forced unknown
# ===========================================================================

set -uo pipefail

check=isolation
source "$(dirname "$0")/../xprop/harness.sh"
parse_options "$@"

design_files || verdict FAIL

# Flops and macros of the solver netlist; the RTL forces the outputs alone
netlist_files=()
if [ -n "$netlist" ]; then
  while read -r line; do
    [ -f "$line" ] && netlist_files+=("$line")
  done < "$out/design.f"
fi
python3 "$root/tests/isolation/solver_state.py" --out "$out/solver_state.svh" \
  ${netlist_files[@]+--netlist "${netlist_files[@]}"} || verdict FAIL

# Fault: the sample_valid clamp is left open
if [ $bad -eq 1 ]; then
  [ -z "$netlist" ] || { echo "$check: --bad plants its fault in the RTL" >&2; exit 2; }
  plant rtl/plumbago.sv 's/(u_iso_sample_valid \(\s*\.iso\s*)\(isolation\)/$1(1\x27b0)/' || verdict FAIL
fi

# The bench takes the first of each plusarg, so those given here come last.
# It reports a missing case file as stepping NOT RUN.
plusargs+=(+tables=tests/cases/tables/axi.hex +case=tests/cases/workload +steps=8)

write_file_list tb.sv
run_bench isolation_tb
