#!/usr/bin/env bash
# ===========================================================================
# run.sh : unknown-value check of plumbago outputs
# ===========================================================================

set -uo pipefail

check=xprop
source "$(dirname "$0")/harness.sh"
parse_options "$@"

design_files || verdict FAIL

# Fault: the AXI slave loses the reset of its write response valid
if [ $bad -eq 1 ]; then
  [ -z "$netlist" ] || { echo "$check: --bad plants its fault in the RTL" >&2; exit 2; }
  plant rtl/axi_slave.sv 's/(\n\s*)bvalid_q(\s*)<= 1.b0;/$1bvalid_q$2<= bvalid_q;/' || verdict FAIL
fi

write_file_list tb.sv
run_bench xprop_tb
